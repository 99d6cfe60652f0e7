# Run-time copy of the cell LEF
# The set scan flops (sdfstp) draw a contact under the first part of their
# SET_B pin that the LEF leaves out. The router then drops its own contact
# beside it, and the two merge into one longer than rule ct.1 allows. The
# copy states the contact, so that the router lines its own up with it.

/^MACRO sky130_fd_sc_hd__sdfstp_[124]$/ { flop = 1 }
/^END sky130_fd_sc_hd__sdfstp_[124]$/ { flop = 0 }
flop && /PIN SET_B/ { set_pin = 1 }
flop && /END SET_B/ { set_pin = 0 }

{ print }

flop && set_pin && /RECT 6.640000 1.445000 7.065000 1.765000 ;/ {
  print "      LAYER mcon ;"
  print "        RECT 6.640000 1.445000 6.810000 1.615000 ;"
  added++
}

END {
  if (added != 3) {
    print "cell_lef.awk: " added " contacts added, 3 expected" > "/dev/stderr"
    exit 1
  }
}
