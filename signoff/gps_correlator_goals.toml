# Targets of release 2.0 against release 1.2.1 (commit 333fbca, run
# signoff_05), on the same workload and layout figures

# Power on the sign-off's workload, 5% below release 1.2.1's 109.25 mW. The
# SRAMs give 71.4 mW of it and are not meant to change, so the standard
# cells must give about 14% less.
[[goal]]
figure = "power_mw"
max = 103.8

# Standard-cell area no larger than release 1.2.1's, so that the outline's
# utilization and the placement's room stay as they were
[[goal]]
figure = "cell_area_um2"
max = 629962

# Setup in high_rate at ss. The SRAM paths rest on typical-only views, so
# the figure keeps half a nanosecond for what those views leave out.
[[goal]]
figure = "setup_slack_high_rate_ss_100C_1v60_ns"
min = 0.5
