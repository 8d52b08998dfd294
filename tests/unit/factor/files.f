rtl/thp_cordic.sv
rtl/thp_factor.sv
tests/unit/factor/tb_factor.sv
