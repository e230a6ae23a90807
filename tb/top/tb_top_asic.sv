// Board testbench with the ASIC build of the core around the board's own block RAM wrappers.
config tb_top_asic;
  design work.tb_top;
  default liblist work;
  instance tb_top.dut.host.deframer.store.ram use ecp5.ofp_sram_1r1w;
  instance tb_top.dut.host.framer.trace_buffer.ram use ecp5.ofp_sram_1r1w;
  instance tb_top.dut.trace_store.record_fifo use ecp5.ofp_sram_1r1w;
endconfig
