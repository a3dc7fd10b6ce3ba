// Activity dump scope

`verilator_config

// Leave the testbench and the reference model out of the dump
// Their real variables are written as r-records, which the VCD reader of
// OpenSTA takes for timestamps when the identifier code begins with '#'.
tracing_off -scope "power_window_tb" -levels 1
tracing_off -scope "power_window_tb.bench" -levels 1
tracing_off -scope "power_window_tb.bench.reference*"
