# utr_node flow constraints

# Read the stepping's constraints
source [file join [file dirname [file normalize [info script]]] utr_eco.sdc]

# Hold transitions in the flow below the specification's 0.8 ns. The sign-off read the routed
# node's worst net at 0.851 ns where the router's own extraction gave 0.681 ns, 1.25 times
# faster, so the flow's repairs aim at 0.64 ns.
set_max_transition 0.64 [current_design]
