# RTL sources of alphard_top, package first
rtl/alphard_pkg.sv
rtl/lib/ecp5_cells.sv
rtl/lib/ecp5_pll.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_bit.sv
rtl/lib/pulse_sync.sv
rtl/lib/gray_sync.sv
rtl/lib/reset_handshake.sv
rtl/lib/async_fifo.sv
rtl/lib/block_ram.sv
rtl/lib/io_register.sv
rtl/lib/reset_copy.sv
rtl/sensor_capture.sv
rtl/sequencer.sv
rtl/regfile.sv
rtl/i2c_master.sv
rtl/rect_seed.sv
rtl/rect_buffer.sv
rtl/rectifier.sv
rtl/usb_fifo.sv
rtl/usb_pads.sv
rtl/usb_link.sv
rtl/reg_crossing.sv
rtl/usb_bridge.sv
rtl/soft_reset.sv
rtl/winner_compare_chain.sv
rtl/winner_add_chain.sv
rtl/winner_argmin.sv
rtl/winner_claims.sv
rtl/winner.sv
rtl/row_packer.sv
rtl/cost_pkg.sv
rtl/cost_chain.sv
rtl/cost_rows.sv
rtl/cost_sad.sv
rtl/cost_parabola.sv
rtl/cost_plan.sv
rtl/pair_cost.sv
rtl/cost_volume.sv
rtl/sgm_pkg.sv
rtl/sgm_chain.sv
rtl/sgm_min_tree.sv
rtl/sgm_horizontal.sv
rtl/sgm_vertical.sv
rtl/sgm.sv
rtl/row_fifo.sv
rtl/sdram_ctrl.sv
rtl/frame_ring.sv
rtl/sdram_phy.sv
rtl/in_fifo.sv
rtl/sdram_ring.sv
rtl/alphard_top.sv
