# sdm_tile clock tree, sourced by the clock-tree stage on the placed tile

# Flops and clock buffers stay RVT. The skew bound keeps the port registers
# within the 30 ps of the mean arrival that sign-off allows on ASAP7.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -max_skew 30
