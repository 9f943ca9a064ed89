# The partitions are hardened at the default queue depth. OpenSTA reads no parameters on a
# cell, so the black box instances are written without them.
setparam -unset QUEUE_DEPTH t:cpe_bank

# Flat synthesis merges equal registers, which pulled the qh_ready flop back to the west end
# and left one reset pipeline for all eight partitions. Those modules keep their hierarchy so
# each register stays where the floorplan puts it.
setattr -mod -set keep_hierarchy 1 cpe_qh_station* cpe_reset_pipe*
