blocks/eccdp/rtl/eccdp_pkg.sv
blocks/eccdp/rtl/eccdp_cells_sg13g2.sv
blocks/eccdp/rtl/eccdp_reset_sync.sv
blocks/eccdp/rtl/eccdp_sync.sv
blocks/eccdp/rtl/eccdp_link_reset.sv
blocks/eccdp/rtl/eccdp_gated_reg.sv
blocks/eccdp/rtl/eccdp_gated_reg_reset.sv
blocks/eccdp/rtl/eccdp_async_fifo.sv
blocks/eccdp/rtl/eccdp_encoder.sv
blocks/eccdp/rtl/eccdp_syndrome.sv
blocks/eccdp/rtl/eccdp_correct.sv
blocks/eccdp/rtl/eccdp_host.sv
blocks/eccdp/rtl/eccdp_mem.sv
blocks/eccdp/rtl/eccdp.sv
