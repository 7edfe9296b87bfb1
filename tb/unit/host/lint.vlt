`verilator_config
// A unit lint sees only part of the shared package.
lint_off -rule UNUSEDPARAM -file "*roc_pkg.sv"
// Domain resets also drive the asynchronous assertion of the crossing resets, as in roc_top.
lint_off -rule SYNCASYNCNET -file "*" -match "*'rst_core_n'*"
