# ---------------------------------------------------------------------------
# meaux_rma.shift.flat.sdc : partition exceptions for flat shift timing
# ---------------------------------------------------------------------------

# Flat timing reads the top's constraints, which see each partition as a
# block. The partition's own exception is repeated here for every copy: in
# shift every flop takes its scan input, so the data pins of the ring
# synchronizers' first stages take nothing from the other clock, and their
# hold is not checked.
set_false_path -hold -to [get_pins {u_port*/u_ring_node.u_request_sync.stage*/D u_port*/u_ring_node.u_ack_sync.stage*/D}]
