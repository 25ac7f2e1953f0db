rtl/lfs_pkg.sv
rtl/cfg/lfs_cfg_one_lane.sv
rtl/cooktown_lfs.sv
rtl/lfs_band_store.sv
rtl/lfs_cdef_dir.sv
rtl/lfs_cdef_pixel.sv
rtl/lfs_clock_gate.sv
rtl/lfs_dbf_filter.sv
rtl/lfs_ingest.sv
rtl/lfs_lane.sv
rtl/lfs_lane_cdef.sv
rtl/lfs_lane_chroma.sv
rtl/lfs_lane_ctrl.sv
rtl/lfs_lane_delay.sv
rtl/lfs_lane_load.sv
rtl/lfs_lane_luma.sv
rtl/lfs_lane_taps.sv
rtl/lfs_packer.sv
rtl/lfs_param_bcast.sv
rtl/lfs_regs.sv
rtl/lfs_reset_sync.sv
rtl/lfs_scheduler.sv
rtl/lfs_sram_128x64.sv
rtl/lfs_sram_256x128.sv
rtl/lfs_sram_256x64.sv
rtl/lfs_stream_skid.sv
tb/models/asap7_cells.sv
tb/models/fakeram7_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
