rtl/lrc_reset_sync.v
rtl/lrc_sync.v
rtl/lrc_icg.v
rtl/lrc_revision.v
rtl/lrc_acc_ram.v
rtl/lrc_profile_ram.v
rtl/lrc_dirty_ram.v
rtl/lrc_gf_mul.v
rtl/lrc_lane.v
rtl/lrc_engine.v
rtl/lrc_local_xor.v
rtl/lrc_init.v
rtl/lrc_dispatch.v
rtl/lrc_profile_loader.v
rtl/lrc_hazard.v
rtl/lrc_accumulator.sv
rtl/lrc_flush.v
rtl/lrc_egress_fifo.v
rtl/lrc_cfg_regs.v
rtl/lrc_cfg_port.v
rtl/lrc_updater.v
