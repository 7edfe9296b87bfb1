`verilator_config
// Constants of the package that belong to other units
lint_off -rule UNUSEDPARAM -file "*roc_pkg.sv"
// The lane reset also asserts its copies asynchronously, as in roc_top.
lint_off -rule SYNCASYNCNET -file "*" -match "*'rst_lane_n'*"
