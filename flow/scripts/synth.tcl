yosys -import

# CLOCK GATE INFERENCE
# The stock synthesis script has no clock gating step, so the gates are inferred just ahead of its
# flop mapping. The test enable is tied low here and joined to scan_en before placement.
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
