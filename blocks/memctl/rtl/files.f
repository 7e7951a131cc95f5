blocks/memctl/rtl/memctl_pkg.sv
blocks/memctl/rtl/memctl_cells_asap7.sv
blocks/memctl/rtl/memctl_reset_sync.sv
blocks/memctl/rtl/memctl_link_sync.sv
blocks/memctl/rtl/memctl_sync.sv
blocks/memctl/rtl/memctl_gated_reg.sv
blocks/memctl/rtl/memctl_gated_reg_reset.sv
blocks/memctl/rtl/memctl_async_fifo.sv
blocks/memctl/rtl/memctl_bank.sv
blocks/memctl/rtl/memctl_queue.sv
blocks/memctl/rtl/memctl_scheduler.sv
blocks/memctl/rtl/memctl_reorder.sv
blocks/memctl/rtl/memctl_phy_port.sv
blocks/memctl/rtl/memctl.sv
