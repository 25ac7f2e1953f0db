tb/lfs_axil_master.sv
tb/lfs_axil_checker.sv
tb/cooktown_lfs_tb.sv
