tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeram7_256x256.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/iquitos_tb_pkg.sv
tb/axi_read_memory.sv
tb/fsync_generator.sv
tb/register_driver.sv
tb/video_monitor.sv
tb/iquitos_tb.sv
