# ----------------------------------------------------------------------------
# ibc_rate_fast_func.sdc : functional mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clock and port budgets, 1.2 GHz
# ============================================================================

# The ingress and output budgets keep their share of the period. The feedback
# budget stays at 518 ps, because its route from mode decision across the core
# does not get faster with the clock.
set clock_period_ps     833
set scan_enable_value   0
set ingress_budget_ps   332
set output_budget_ps    375
set feedback_budget_ps  518
set reset_budget_ps     416
source [file join [file dirname [info script]] ibc_rate_common.sdc]

# ============================================================================
# Scan (south)
# ============================================================================

# Scan data moves only while scan_en is high, which this mode holds low. The
# tester neither drives scan_in nor samples scan_out in functional operation.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
