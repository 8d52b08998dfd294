// -----------------------------------------------------------------------------
// files.f        Sources of the register interface unit bench
// -----------------------------------------------------------------------------
rtl/thp_sync.sv
rtl/thp_reset_sync.sv
rtl/thp_clock_gate.sv
rtl/thp_reset_ctrl.sv
rtl/thp_axi.sv
rtl/thp_rev_ties.sv
rtl/thp_regs.sv
tests/unit/regs/tb_regs.sv
