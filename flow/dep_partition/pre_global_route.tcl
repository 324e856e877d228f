# CLOCK PORT NET
# The tree builder gives its root net a double-spacing rule, but the clock pin sits between two
# Metal2 pins at the minimum pitch, and the router left spacing markers at the pin that no
# iteration removed. The net from the pin to the root buffer takes the default rule.
set clock_net [[ord::get_db_block] findNet clk]
$clock_net setNonDefaultRule NULL
