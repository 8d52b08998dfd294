// -----------------------------------------------------------------------------
// files.f        Sources of the memory test fault testbench
// -----------------------------------------------------------------------------
-f rtl/files.f
tests/unit/mbist/tb_mbist.sv
