-f rtl/files.f
tests/unit/regs/tb_top_smoke.sv
