# The 133 MHz speed grade: clk_core at 7.5 ns in mode func. Read ahead of
# constraints/ssw_engine.sdc, which takes its functional period from this
# variable; every other constraint, the port budgets among them, is the same.
set ::clk_core_period 7.5
