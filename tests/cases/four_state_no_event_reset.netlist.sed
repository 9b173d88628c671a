# The RTL fault keeps the flop's value through reset, so its netlist form is a flop that loads only
# while the reset is released.
/\\u_quarantine\.event_double_free\$[A-Za-z0-9_]* /,/);/{
  s/sky130_fd_sc_hd__dfrtp_[0-9]/sky130_fd_sc_hd__edfxtp_1/
  s/\.RESET_B(/.DE(/
}
