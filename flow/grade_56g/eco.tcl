# HOLD MARGIN
# Shift hold at FF read 2 ps at sign-off in release 1.x after repair to
# 10 ps, on the scan inputs and the register bridges' read data. The grade's
# shift repair aims 5 ps higher.
set ::hold_margin 15
