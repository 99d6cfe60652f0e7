# Layout limits that no routed layout of this block meets, for the bad-input
# runs of the routed wire and densest bin checks
export ROUTED_WIRE_LIMIT = 1.0
export ROUTED_BIN_LIMIT  = 20
