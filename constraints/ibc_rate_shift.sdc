# ----------------------------------------------------------------------------
# ibc_rate_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

set clock_period_ps   4000
set scan_enable_value 1
source [file join [file dirname [info script]] ibc_rate_common.sdc]

