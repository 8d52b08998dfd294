// -----------------------------------------------------------------------------
// smoke.f        Sources of the top-level smoke test
// -----------------------------------------------------------------------------
-f rtl/files.f
tests/unit/regs/tb_top_smoke.sv
