s/^\(slack\tmin\thold\t0\t\)[^\t]*\(\tu_issue\.lane_word\[36\]\$_DFF_P_\/D\t\)/\10.002619\2/
