// -----------------------------------------------------------------------------
// files.f        RTL sources of koloa_thp in compile order
// -----------------------------------------------------------------------------
rtl/thp_sync.sv
rtl/thp_reset_sync.sv
rtl/thp_clock_gate.sv
rtl/thp_sram.sv
rtl/thp_sym_in.sv
rtl/thp_rpt_fifo.sv
rtl/thp_est_wr.sv
rtl/thp_seq.sv
rtl/thp_mapper.sv
rtl/thp_cancel.sv
rtl/thp_cmac.sv
rtl/thp_rotate.sv
rtl/thp_out.sv
rtl/thp_cordic.sv
rtl/thp_factor.sv
rtl/thp_reset_ctrl.sv
rtl/thp_axi.sv
rtl/thp_rev_ties.sv
rtl/thp_mbist.sv
rtl/thp_regs.sv
rtl/thp_spare_cluster.sv
rtl/thp_spare_set.sv
rtl/koloa_thp.sv
