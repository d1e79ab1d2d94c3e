# At 853 ps the shift session's hold buffers leave some clk_rx paths of the
# record merge short of setup, and no later stage times them for setup, so
# the grade's trim takes every short path in capture, not only those from
# the inputs. Capture times the clk_rx and clk_sys paths at their
# functional period, as func does.
set trim_scope all
