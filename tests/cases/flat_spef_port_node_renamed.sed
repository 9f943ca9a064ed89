s/^1 head_w_tag\[18\] /1 head_w_tagx[18] /
