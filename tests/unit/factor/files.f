// -----------------------------------------------------------------------------
// files.f        Sources of the engine unit bench
// -----------------------------------------------------------------------------
rtl/thp_clock_gate.sv
rtl/thp_cordic.sv
rtl/thp_factor.sv
tests/unit/factor/tb_factor.sv
