# ---------------------------------------------------------------------------
# meaux_rma.shift.flat.sdc : partition exceptions for flat shift timing
# ---------------------------------------------------------------------------

# Flat timing reads the top's constraints, which see each partition as a
# block. The partition's own exception is repeated here for every copy:
# capture into the ring synchronizers' first stages is not supported, and a
# test program masks them, so hold into their D pins is not checked.
set_false_path -hold -to [get_pins {u_port*/u_ring_node.u_request_sync.stage*/D u_port*/u_ring_node.u_ack_sync.stage*/D}]
