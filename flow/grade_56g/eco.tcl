# HOLD MARGIN AND CAPTURE SETUP
# Shift hold at FF read 2 ps at sign-off in release 1.x after repair to
# 10 ps, on the scan inputs and the register bridges' read data, so the
# grade's shift repair aims 5 ps higher. The capture session keeps 10 ps,
# since its hold buffers on the PHY lanes would cost their setup at SS.
# In test modes the reset pins reach the log RAMs' address pins through the
# synchronizers' bypass under the 850 ps bound, which release 1.2's layout
# missed by 11 ps and no func repair sees, so capture repairs setup first.
proc ::grade_eco_repair {mode} {
  set ::hold_margin [expr {$mode eq "shift" ? 15 : 10}]
  if {$mode eq "capture"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
  }
}
