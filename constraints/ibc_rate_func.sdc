# ----------------------------------------------------------------------------
# ibc_rate_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clock and port budgets, 1.06 GHz
# ============================================================================

set clock_period_ps     943
set scan_enable_value   0
set ingress_budget_ps   376
set output_budget_ps    424
set feedback_budget_ps  518
set reset_budget_ps     470
source [file join [file dirname [info script]] ibc_rate_common.sdc]

# ============================================================================
# Scan (south)
# ============================================================================

# Scan data moves only while scan_en is high, which this mode holds low. The
# tester neither drives scan_in nor samples scan_out in functional operation.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
