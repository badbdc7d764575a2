rtl/ibc_clock_gate.v
rtl/ibc_reset_sync.v
rtl/ibc_sram_sp_64x256.v
rtl/ibc_sram_tp_128x64.v
rtl/ibc_ingress.v
rtl/ibc_cand_buf.v
rtl/ibc_sched.v
rtl/ibc_cfg.v
rtl/ibc_fb.v
rtl/ibc_pred.v
rtl/ibc_valid.v
rtl/ibc_cost.v
rtl/ibc_lane.v
rtl/ibc_prune.v
rtl/ibc_rank.v
rtl/ibc_egress.v
rtl/ibc_rate.v
