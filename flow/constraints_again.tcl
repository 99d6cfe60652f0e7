# The constraints again, before timing repair after placement. The flow's
# copy was read before the scan chains were stitched, when the exceptions for
# the scan ports named no path.
read_sdc $::env(FLOW_SDC_FILE)
source $::env(TIE_PADDING_TCL)
