/^\*P head_w_tag\[18\] O$/d
