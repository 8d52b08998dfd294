# -----------------------------------------------------------------------------
# margins.mk    Setup margin of the derivative's layout flow
# -----------------------------------------------------------------------------

# The derivative is built against the 140 MHz grade, whose bar is +0.50 ns
# of setup slack at the slow corner (Koloa-THP Specification, section 7.4),
# with the 0.05 ns that extraction of the routed layout has moved slack
# against the flow's estimate
SETUP_BAR             = 0.50
SETUP_EXTRACTION_ROOM = 0.05
SETUP_SLACK_MARGIN    = $(shell awk 'BEGIN { printf "%.2f", $(SETUP_BAR) + $(SETUP_EXTRACTION_ROOM) }')
