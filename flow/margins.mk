# -----------------------------------------------------------------------------
# margins.mk    Setup margin of the layout flow, from the grade's bar
# -----------------------------------------------------------------------------

# The layout is built against the 160 MHz grade, whose bar is +0.10 ns of
# setup slack at the slow corner, kept for later metal changes (Koloa-THP
# Specification, section 7.4). Extraction of the routed layout has moved
# slack by up to 0.05 ns against the flow's estimate. Read by flow/config.mk
# for the tree stage and by flow/backend.mk for the ECO stage.
SETUP_BAR             = 0.10
SETUP_EXTRACTION_ROOM = 0.05
SETUP_SLACK_MARGIN    = $(shell awk 'BEGIN { printf "%.2f", $(SETUP_BAR) + $(SETUP_EXTRACTION_ROOM) }')
