# Bad settings for scripts/check_targets.tcl: each line below makes a real
# figure of the bank fail, and check-targets-bad-settings must see both.

# The reserved M6 band moved out over every track of the period (0 to 89
# instead of 30 to 60), so the bank's own M6 signal wires lie in it
export TEX_M6_FIRST_RESERVED = 0
export TEX_M6_LAST_RESERVED = 89

# A utilization limit under the bank's 52% of the floorplan
export TARGET_BANK_UTIL_MAX_PCT = 40
