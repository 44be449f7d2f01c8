# The repair's own cell moves, its register copies and its last-gasp steps
# can touch the clock tree or add flops, which the frozen tree forbids.
set ::frozen_repair_options {-skip_last_gasp -skip_cell_moves -copy_registers off}
