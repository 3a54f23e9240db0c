# Router settings of its own for the hand-off timing models, sourced by
# flow/views/liberty.tcl after its design and parasitics are read.

# The router's timer takes the inputs of a gate that carry one signal as
# switching together, and sign-off's timer takes them one by one. A model
# written the router's way read up to 16 ps more hold at ports whose paths
# reconverge on one gate (views run 2), so the hand-off models are written
# the way sign-off times the flat netlist.
set_joint_inputs 0
