# ----------------------------------------------------------------------------
# ibc_rate_fast_shift.sdc : scan shift mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clock and port budgets, 1.2 GHz
# ============================================================================

# The port budgets and the reset bound are those of the functional mode.
set clock_period_ps     4000
set scan_enable_value   1
set ingress_budget_ps   332
set output_budget_ps    375
set feedback_budget_ps  518
set reset_budget_ps     416
source [file join [file dirname [info script]] ibc_rate_common.sdc]
