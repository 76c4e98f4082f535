`verilator_config

// SIMULATION MODELS OF THE ECP5 PRIMITIVES
// Only their ports matter to the lint of the design.
lint_off -file "*tb/models/*"
lint_off -rule WAITCONST -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"

// SNAPSHOT PORT AND ENGINE-ONLY COUNTERS
// The shipping image leaves the SRAM controller's snapshot port and two
// engine counters unconnected.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/partition.v"
lint_off -rule UNUSEDPARAM -file "*rtl/top/partition.v" -match "*'P'*"
