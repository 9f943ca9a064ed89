# Bad input for eco/reg_port_timing: the request samples the core reset by a path of its own, as
# the first register port repair had it, instead of following reg_ack.
s/^+      request <= start | (request & !reg_ack);$/+      request <= start | (request \& !(acknowledge_sync \& core_rst_n));/
