# SPARE GROUPS
# Label, cells served, clusters and clock. Only flops keep their module's name after synthesis,
# so each group is found by its registers.
set spare_groups [list \
  [list directory_b1 [by_name {u_directory.upcoming_* u_directory.sweep_*}] 1 clk] \
  [list directory_b2 [by_name {u_directory.b2_*}] 1 clk] \
  [list directory_b3 [by_name {u_directory.request_*}] 1 clk] \
  [list ports [by_name {u_ports.return_* u_ports.input_* u_ports.fifo_count*}] 1 clk] \
  [list queue_free [by_name {u_queue.free_* u_queue.load_*}] 1 clk] \
  [list queue_slots [by_name {u_queue.shown* u_queue.occupied* u_queue.ahead_stored* u_queue.same_set_stored*}] 2 clk]]

# The port buffers are packed within 6 um of the west and east edges, and the clk, reset and
# scan pins stand on the north edge.
set spare_clearance {6.5 1.0 6.5 3.0}

# A cluster goes to the least filled 4.32 um bin within 8 um of its target.
set spare_bin 4.32
set spare_search_radius 8.0
