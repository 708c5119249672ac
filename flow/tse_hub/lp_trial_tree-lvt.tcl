# Trial: the hub's tree of LVT buffers, as the cluster's

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
