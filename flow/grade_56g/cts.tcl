# REPAIR MARGINS
# The grade's 50 ps less period leaves release 1.x's flow 10 ps short of
# setup after the tree, so repair aims 20 ps above it.
set ::setup_margin 20
