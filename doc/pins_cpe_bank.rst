cpe_bank pin order
==================

The ``cpe_bank`` layout is 83.322 x 96.120 um and has 1208 signal pins. The supply pins are the straps of the LEF abstract and are not listed.

This file is written by scripts/pin_order.tcl from build/cpe_bank/final.odb (SHA-256 4d32803339a2aaa7...). It is regenerated with ``make pin-orders`` and is not edited by hand.

Edges
-----

=====  ====  ======
Edge   Pins  Layers
=====  ====  ======
west   636   M4, M6
north  6     M5
east   566   M4, M6
=====  ====  ======

Pins
----

Pins are listed clockwise from the south-west corner, so the west edge runs from south to north, the north edge from west to east, the east edge from north to south and the south edge from east to west. A position is the pin centre in um from the lower-left corner of the die, y on the west and east edges and x on the north and south edges. Bits of a bus that follow each other on one edge and layer share a row, and the range gives the first and the last bit in that order.

=====================  =====  =====  ================
Pin                    Edge   Layer  Position (um)
=====================  =====  =====  ================
evt_w_bank[0]          west   M4     37.740
evt_w_bank[1]          west   M6     37.776
head_w_flags[8]        west   M4     37.836
evt_w_bank[2]          west   M6     37.904
head_w_flags[9]        west   M4     38.028
evt_w_bank[3:5]        west   M6     38.032 to 38.288
head_w_flags[10]       west   M4     38.316
evt_w_bank[6]          west   M6     38.416
ret_w_bank[0]          west   M4     38.508
evt_w_bank[7]          west   M6     38.544
head_w_flags[11]       west   M4     38.604
evt_w_flags[0:1]       west   M6     38.672 to 38.800
head_w_flags[12]       west   M4     38.892
evt_w_flags[2:3]       west   M6     38.928 to 39.056
head_w_flags[13]       west   M4     39.084
evt_w_flags[4]         west   M6     39.184
take_w_bank[0]         west   M4     39.276
head_w_flags[14:16]    west   M4     39.468 to 39.948
head_w_flags[0]        west   M4     40.140
evt_w_flags[5]         west   M6     40.208
head_w_flags[17]       west   M4     40.332
evt_w_flags[6:7]       west   M6     40.336 to 40.464
head_w_flags[18]       west   M4     40.524
evt_w_set[0:1]         west   M6     40.592 to 40.720
head_w_flags[19]       west   M4     40.812
evt_w_set[2]           west   M6     40.848
head_w_flags[1]        west   M4     40.908
evt_w_set[3:4]         west   M6     40.976 to 41.104
head_w_flags[20]       west   M4     41.196
evt_w_set[5:6]         west   M6     41.232 to 41.360
head_w_flags[21]       west   M4     41.388
evt_w_svc[0:1]         west   M6     41.488 to 41.616
head_w_flags[22]       west   M4     41.676
evt_w_svc[2]           west   M6     41.744
head_w_flags[2]        west   M4     41.772
evt_w_svc[3]           west   M6     41.872
head_w_flags[23]       west   M4     41.964
evt_w_svc[4:5]         west   M6     42.000 to 42.128
head_w_flags[24]       west   M4     42.252
evt_w_svc[6:8]         west   M6     42.256 to 42.512
head_w_flags[3]        west   M4     42.540
head_w_flags[25]       west   M4     42.636
evt_w_svc[9:10]        west   M6     42.640 to 42.768
head_w_flags[26]       west   M4     42.828
evt_w_svc[11:12]       west   M6     42.896 to 43.024
head_w_flags[27]       west   M4     43.116
evt_w_svc[13:14]       west   M6     43.152 to 43.280
head_w_flags[4]        west   M4     43.308
head_w_flags[28]       west   M4     43.404
evt_w_svc[15]          west   M6     43.408
evt_w_tag[0:1]         west   M6     43.536 to 43.664
head_w_flags[29]       west   M4     43.692
evt_w_tag[2]           west   M6     43.792
head_w_flags[30]       west   M4     43.884
evt_w_tag[3:4]         west   M6     43.920 to 44.048
head_w_flags[5]        west   M4     44.172
evt_w_tag[5]           west   M6     44.176
head_w_flags[31]       west   M4     44.268
evt_w_tag[6:7]         west   M6     44.304 to 44.432
head_w_flags[32]       west   M4     44.556
evt_w_tag[8:9]         west   M6     44.560 to 44.688
head_w_flags[33]       west   M4     44.748
head_w_flags[6]        west   M4     44.940
head_w_flags[34:35]    west   M4     45.132 to 45.324
evt_w_tag[10]          west   M6     45.584
head_w_flags[36]       west   M4     45.612
evt_w_tag[11]          west   M6     45.712
head_w_flags[7]        west   M4     45.804
evt_w_tag[12:13]       west   M6     45.840 to 45.968
head_w_flags[37]       west   M4     45.996
ret_w_bank[1]          west   M6     46.096
head_w_flags[38]       west   M4     46.188
ret_w_bank[2:3]        west   M6     46.224 to 46.352
head_w_flags[39]       west   M4     46.476
ret_w_bank[4]          west   M6     46.480
head_w_id[0]           west   M4     46.572
ret_w_bank[5:6]        west   M6     46.608 to 46.736
head_w_flags[40]       west   M4     46.764
ret_w_bank[7]          west   M6     46.864
ret_w_op               west   M6     46.992
head_w_flags[41]       west   M4     47.052
ret_w_set[0:1]         west   M6     47.120 to 47.248
head_w_id[1]           west   M4     47.340
ret_w_set[2]           west   M6     47.376
head_w_flags[42]       west   M4     47.436
ret_w_set[3]           west   M6     47.504
head_w_flags[43]       west   M4     47.628
ret_w_set[4:6]         west   M6     47.632 to 47.888
head_w_flags[44]       west   M4     47.916
ret_w_tag[0]           west   M6     48.016
head_w_flags[45]       west   M4     48.108
ret_w_tag[1]           west   M6     48.144
head_w_id[2]           west   M4     48.204
ret_w_tag[2:3]         west   M6     48.272 to 48.400
head_w_flags[46]       west   M4     48.492
ret_w_tag[4:5]         west   M6     48.528 to 48.656
head_w_flags[47]       west   M4     48.780
ret_w_tag[6:7]         west   M6     48.784 to 48.912
head_w_id[3]           west   M4     48.972
ret_w_tag[8]           west   M6     49.040
head_w_flags[48]       west   M4     49.068
ret_w_tag[9:10]        west   M6     49.168 to 49.296
head_w_flags[49]       west   M4     49.356
ret_w_tag[11]          west   M6     49.424
head_w_flags[50]       west   M4     49.548
ret_w_tag[12:13]       west   M6     49.552 to 49.680
ret_w_way[0]           west   M6     49.808
head_w_id[4]           west   M4     49.836
head_w_flags[51]       west   M4     49.932
ret_w_way[1:2]         west   M6     49.936 to 50.064
head_w_flags[52:53]    west   M4     50.124 to 50.412
head_w_id[5]           west   M4     50.604
head_w_flags[54:55]    west   M4     50.796 to 50.988
take_w_bank[1:2]       west   M6     51.088 to 51.216
head_w_flags[56]       west   M4     51.276
take_w_bank[3]         west   M6     51.344
head_w_kind[0]         west   M4     51.372
take_w_bank[4]         west   M6     51.472
head_w_flags[57]       west   M4     51.564
take_w_bank[5:6]       west   M6     51.600 to 51.728
head_w_flags[58]       west   M4     51.852
take_w_bank[7]         west   M6     51.856
take_w_id[0:1]         west   M6     51.984 to 52.112
head_w_flags[59]       west   M4     52.140
head_w_set[0]          west   M4     52.236
take_w_id[2:3]         west   M6     52.240 to 52.368
head_w_flags[60]       west   M4     52.428
take_w_id[4:5]         west   M6     52.496 to 52.624
head_w_flags[61]       west   M4     52.716
head_w_flags[62:63]    west   M6     52.752 to 52.880
head_w_id[6]           west   M4     52.908
head_w_set[1]          west   M4     53.004
head_w_id[7:9]         west   M6     53.008 to 53.264
head_w_id[10]          west   M4     53.292
head_w_id[11:12]       west   M6     53.392 to 53.520
head_w_id[13]          west   M4     53.580
head_w_id[14]          west   M6     53.648
head_w_id[15]          west   M4     53.772
head_w_id[16]          west   M6     53.776
head_w_set[2]          west   M4     53.868
head_w_id[17:18]       west   M6     53.904 to 54.032
head_w_id[19]          west   M4     54.156
head_w_id[20:21]       west   M6     54.160 to 54.288
head_w_id[22]          west   M4     54.348
head_w_id[23:24]       west   M6     54.416 to 54.544
head_w_set[3]          west   M4     54.636
head_w_id[25]          west   M6     54.672
head_w_id[26]          west   M4     54.732
head_w_id[27]          west   M6     54.800
head_w_id[28]          west   M4     54.924
head_w_id[29:31]       west   M6     54.928 to 55.184
head_w_id[32]          west   M4     55.212
head_w_id[33]          west   M6     55.312
head_w_set[4]          west   M4     55.404
head_w_id[34]          west   M6     55.440
head_w_id[35:37]       west   M4     55.596 to 56.076
head_w_set[5]          west   M4     56.268
head_w_id[38]          west   M4     56.364
head_w_id[39:40]       west   M6     56.464 to 56.592
head_w_id[41]          west   M4     56.652
head_w_id[42:43]       west   M6     56.720 to 56.848
head_w_id[44]          west   M4     56.940
head_w_id[45]          west   M6     56.976
head_w_set[6]          west   M4     57.036
head_w_id[46]          west   M6     57.104
head_w_id[47]          west   M4     57.228
head_w_kind[1:3]       west   M6     57.232 to 57.488
head_w_kind[4]         west   M4     57.516
head_w_kind[5]         west   M6     57.616
head_w_kind[6]         west   M4     57.708
head_w_kind[7]         west   M6     57.744
head_w_set[7]          west   M6     57.872
head_w_svc[0]          west   M4     57.900
head_w_set[8]          west   M6     58.000
head_w_set[9]          west   M4     58.092
head_w_set[10:11]      west   M6     58.128 to 58.256
head_w_set[12]         west   M4     58.380
head_w_set[13:14]      west   M6     58.384 to 58.512
head_w_set[15]         west   M4     58.572
head_w_set[16]         west   M6     58.640
head_w_svc[1]          west   M4     58.668
head_w_set[17:18]      west   M6     58.768 to 58.896
head_w_set[19]         west   M4     58.956
head_w_set[20]         west   M6     59.024
head_w_set[21]         west   M4     59.148
head_w_set[22:24]      west   M6     59.152 to 59.408
head_w_svc[2]          west   M4     59.436
head_w_set[25]         west   M4     59.532
head_w_set[26:28]      west   M6     59.536 to 59.792
head_w_set[29]         west   M4     59.820
head_w_set[30]         west   M6     59.920
head_w_set[31]         west   M4     60.012
head_w_set[32:33]      west   M6     60.048 to 60.176
head_w_svc[3]          west   M4     60.300
head_w_set[34]         west   M6     60.304
head_w_set[35]         west   M4     60.396
head_w_set[36:37]      west   M6     60.432 to 60.560
head_w_set[38]         west   M4     60.588
head_w_set[39:40]      west   M6     60.688 to 60.816
head_w_set[41]         west   M4     60.876
head_w_svc[4]          west   M4     61.068
head_w_set[42:44]      west   M4     61.164 to 61.740
head_w_set[45]         west   M6     61.840
head_w_svc[5]          west   M4     61.932
head_w_set[46]         west   M6     61.968
head_w_set[47]         west   M4     62.028
head_w_set[48:49]      west   M6     62.096 to 62.224
head_w_set[50]         west   M4     62.316
head_w_set[51:52]      west   M6     62.352 to 62.480
head_w_set[53]         west   M4     62.508
head_w_set[54]         west   M6     62.608
head_w_svc[6]          west   M4     62.700
head_w_set[55]         west   M6     62.736
head_w_svc[16]         west   M6     62.864
head_w_svc[17]         west   M4     62.892
head_w_svc[18:19]      west   M6     62.992 to 63.120
head_w_svc[20]         west   M4     63.180
head_w_svc[21]         west   M6     63.248
head_w_svc[22]         west   M4     63.372
head_w_svc[23]         west   M6     63.376
head_w_svc[7]          west   M4     63.468
head_w_svc[24:25]      west   M6     63.504 to 63.632
head_w_svc[26]         west   M4     63.756
head_w_svc[27:28]      west   M6     63.760 to 63.888
head_w_svc[29]         west   M4     63.948
head_w_svc[30:31]      west   M6     64.016 to 64.144
head_w_svc[32]         west   M4     64.236
head_w_svc[33]         west   M6     64.272
head_w_svc[8]          west   M4     64.332
head_w_svc[34:35]      west   M6     64.400 to 64.528
head_w_svc[36]         west   M4     64.620
head_w_svc[37:38]      west   M6     64.656 to 64.784
head_w_svc[39]         west   M4     64.812
head_w_svc[40:41]      west   M6     64.912 to 65.040
head_w_svc[9]          west   M4     65.100
head_w_svc[42]         west   M6     65.168
head_w_svc[43]         west   M4     65.196
head_w_svc[44]         west   M6     65.296
head_w_svc[45]         west   M4     65.388
head_w_svc[46:47]      west   M6     65.424 to 65.552
head_w_svc[48]         west   M4     65.676
head_w_svc[49:51]      west   M6     65.680 to 65.936
head_w_svc[10]         west   M4     65.964
head_w_svc[52]         west   M4     66.060
head_w_svc[53:54]      west   M6     66.064 to 66.192
head_w_svc[55:56]      west   M4     66.252 to 66.540
head_w_svc[11]         west   M4     66.732
head_w_svc[57:58]      west   M4     66.828 to 67.116
head_w_svc[59]         west   M6     67.216
head_w_svc[60]         west   M4     67.308
head_w_svc[61:62]      west   M6     67.344 to 67.472
head_w_svc[12]         west   M4     67.500
head_w_svc[63]         west   M6     67.600
head_w_svc[64]         west   M4     67.692
head_w_svc[65:66]      west   M6     67.728 to 67.856
head_w_svc[67]         west   M4     67.980
head_w_svc[68:69]      west   M6     67.984 to 68.112
head_w_svc[70]         west   M4     68.172
head_w_svc[71]         west   M6     68.240
head_w_svc[13]         west   M4     68.364
head_w_svc[72:73]      west   M6     68.368 to 68.496
head_w_svc[74]         west   M4     68.556
head_w_svc[75]         west   M6     68.624
head_w_svc[76]         west   M4     68.748
head_w_svc[77:79]      west   M6     68.752 to 69.008
head_w_svc[80]         west   M4     69.036
head_w_svc[14]         west   M4     69.132
head_w_svc[81:83]      west   M6     69.136 to 69.392
head_w_svc[84]         west   M4     69.420
head_w_svc[85]         west   M6     69.520
head_w_svc[86]         west   M4     69.612
head_w_svc[87:88]      west   M6     69.648 to 69.776
head_w_svc[89]         west   M4     69.900
head_w_svc[90]         west   M6     69.904
head_w_svc[15]         west   M4     69.996
head_w_svc[91:92]      west   M6     70.032 to 70.160
head_w_svc[93]         west   M4     70.188
head_w_svc[94:95]      west   M6     70.288 to 70.416
head_w_svc[96]         west   M4     70.476
head_w_svc[97:98]      west   M6     70.544 to 70.672
head_w_tag[0]          west   M4     70.764
head_w_svc[99]         west   M6     70.800
head_w_svc[100]        west   M4     70.860
head_w_svc[101]        west   M6     70.928
head_w_svc[102]        west   M4     71.052
head_w_svc[103:105]    west   M6     71.056 to 71.312
head_w_svc[106]        west   M4     71.340
head_w_svc[107]        west   M6     71.440
head_w_tag[1]          west   M4     71.532
head_w_svc[108]        west   M6     71.568
head_w_svc[109:111]    west   M4     71.628 to 72.108
head_w_tag[2]          west   M4     72.396
head_w_svc[112]        west   M4     72.492
head_w_svc[113:114]    west   M6     72.592 to 72.720
head_w_svc[115]        west   M4     72.780
head_w_svc[116]        west   M6     72.848
head_w_svc[117]        west   M4     72.972
head_w_svc[118:119]    west   M6     72.976 to 73.104
head_w_tag[3]          west   M4     73.164
head_w_svc[120]        west   M6     73.232
head_w_svc[121]        west   M4     73.356
head_w_svc[122:123]    west   M6     73.360 to 73.488
head_w_svc[124]        west   M4     73.548
head_w_svc[125:126]    west   M6     73.616 to 73.744
head_w_svc[127]        west   M4     73.836
head_w_tag[14:15]      west   M6     73.872 to 74.000
head_w_tag[4]          west   M4     74.028
head_w_tag[16]         west   M6     74.128
head_w_tag[17]         west   M4     74.220
head_w_tag[18:19]      west   M6     74.256 to 74.384
head_w_tag[20]         west   M4     74.412
head_w_tag[21:22]      west   M6     74.512 to 74.640
head_w_tag[23]         west   M4     74.700
head_w_tag[24]         west   M6     74.768
head_w_tag[5]          west   M4     74.796
head_w_tag[25]         west   M6     74.896
head_w_tag[26]         west   M4     74.988
head_w_tag[27:28]      west   M6     75.024 to 75.152
head_w_tag[29]         west   M4     75.276
head_w_tag[30:32]      west   M6     75.280 to 75.536
head_w_tag[6]          west   M4     75.564
head_w_tag[33]         west   M4     75.660
head_w_tag[34:35]      west   M6     75.664 to 75.792
head_w_tag[36]         west   M4     75.852
head_w_tag[37:38]      west   M6     75.920 to 76.048
head_w_tag[39]         west   M4     76.140
head_w_tag[40:41]      west   M6     76.176 to 76.304
head_w_tag[42]         west   M4     76.332
head_w_tag[7]          west   M4     76.428
head_w_tag[43:45]      west   M6     76.432 to 76.688
head_w_tag[46]         west   M4     76.716
head_w_tag[47:48]      west   M6     76.816 to 76.944
head_w_tag[49]         west   M4     77.004
head_w_tag[50]         west   M6     77.072
head_w_tag[8]          west   M4     77.196
head_w_tag[51:53]      west   M4     77.292 to 77.772
head_w_tag[54]         west   M6     77.968
head_w_tag[9]          west   M4     78.060
head_w_tag[55]         west   M6     78.096
head_w_tag[56]         west   M4     78.156
head_w_tag[57]         west   M6     78.224
head_w_tag[58]         west   M4     78.348
head_w_tag[59:61]      west   M6     78.352 to 78.608
head_w_tag[62]         west   M4     78.636
head_w_tag[63]         west   M6     78.736
head_w_tag[10]         west   M4     78.828
head_w_tag[64:65]      west   M6     78.864 to 78.992
head_w_tag[66]         west   M4     79.020
head_w_tag[67]         west   M6     79.120
head_w_tag[68]         west   M4     79.212
head_w_tag[69:70]      west   M6     79.248 to 79.376
head_w_tag[71]         west   M4     79.500
head_w_tag[72]         west   M6     79.504
head_w_tag[11]         west   M4     79.596
head_w_tag[73:74]      west   M6     79.632 to 79.760
head_w_tag[75]         west   M4     79.788
head_w_tag[76:77]      west   M6     79.888 to 80.016
head_w_tag[78]         west   M4     80.076
head_w_tag[79:80]      west   M6     80.144 to 80.272
head_w_tag[81]         west   M4     80.364
head_w_tag[82]         west   M6     80.400
head_w_tag[12]         west   M4     80.460
head_w_tag[83]         west   M6     80.528
head_w_tag[84]         west   M4     80.652
head_w_tag[85:87]      west   M6     80.656 to 80.912
head_w_tag[88]         west   M4     80.940
head_w_tag[89]         west   M6     81.040
head_w_tag[90]         west   M4     81.132
head_w_tag[91]         west   M6     81.168
head_w_tag[13]         west   M4     81.228
head_w_tag[92:93]      west   M6     81.296 to 81.424
head_w_tag[94]         west   M4     81.516
head_w_tag[95:96]      west   M6     81.552 to 81.680
head_w_tag[97]         west   M4     81.804
head_w_tag[98:99]      west   M6     81.808 to 81.936
head_w_tag[100]        west   M4     81.996
head_w_tag[101]        west   M6     82.064
head_w_trim[0]         west   M4     82.092
head_w_tag[102:103]    west   M6     82.192 to 82.320
head_w_tag[104]        west   M4     82.380
head_w_tag[105]        west   M6     82.448
head_w_tag[106]        west   M4     82.572
head_w_trim_id[0]      west   M4     82.860
head_w_tag[107:109]    west   M4     82.956 to 83.436
head_w_tag[110:111]    west   M6     83.472 to 83.600
head_w_trim_id[1]      west   M4     83.628
head_w_trim[1]         west   M6     83.728
head_w_trim[2]         west   M4     83.820
head_w_trim[3:4]       west   M6     83.856 to 83.984
head_w_trim[5]         west   M4     84.012
head_w_trim[6:7]       west   M6     84.112 to 84.240
head_w_trim_id[6]      west   M4     84.300
head_w_trim_id[7]      west   M6     84.368
head_w_trim_id[2]      west   M4     84.492
head_w_trim_id[8]      west   M6     84.496
head_w_trim_id[9]      west   M4     84.588
head_w_trim_id[10:11]  west   M6     84.624 to 84.752
head_w_trim_id[12]     west   M4     84.876
head_w_trim_id[13:15]  west   M6     84.880 to 85.136
head_w_trim_id[16]     west   M4     85.164
head_w_trim_id[3]      west   M4     85.260
head_w_trim_id[17:18]  west   M6     85.264 to 85.392
head_w_trim_id[19]     west   M4     85.452
head_w_trim_id[20:21]  west   M6     85.520 to 85.648
head_w_trim_id[22]     west   M4     85.740
head_w_trim_id[23:24]  west   M6     85.776 to 85.904
head_w_trim_id[25]     west   M4     85.932
head_w_trim_id[26]     west   M6     86.032
head_w_trim_id[4]      west   M4     86.124
head_w_trim_id[27:28]  west   M6     86.160 to 86.288
head_w_trim_id[29]     west   M4     86.316
head_w_trim_id[30:31]  west   M6     86.416 to 86.544
head_w_trim_id[32]     west   M4     86.604
head_w_trim_id[33]     west   M6     86.672
head_w_trim_id[34]     west   M4     86.796
head_w_trim_id[35]     west   M6     86.800
head_w_trim_id[5]      west   M4     86.892
head_w_trim_id[36:37]  west   M6     86.928 to 87.056
head_w_trim_id[38]     west   M4     87.180
head_w_trim_id[39:40]  west   M6     87.184 to 87.312
head_w_trim_id[41]     west   M4     87.372
head_w_trim_id[42:43]  west   M6     87.440 to 87.568
head_w_valid[0]        west   M4     87.660
head_w_trim_id[44]     west   M6     87.696
head_w_trim_id[45]     west   M4     87.756
head_w_trim_id[46]     west   M6     87.824
head_w_trim_id[47]     west   M4     88.044
head_w_valid[1]        west   M4     88.236
head_w_way[0]          west   M4     88.524
head_w_valid[2:3]      west   M4     88.620 to 88.812
head_w_valid[4:5]      west   M6     88.848 to 88.976
head_w_valid[6]        west   M4     89.100
head_w_valid[7]        west   M6     89.104
head_w_way[3]          west   M6     89.232
head_w_way[1]          west   M4     89.292
head_w_way[4]          west   M6     89.360
head_w_way[5]          west   M4     89.388
head_w_way[6:7]        west   M6     89.488 to 89.616
head_w_way[8]          west   M4     89.676
head_w_way[9:10]       west   M6     89.744 to 89.872
head_w_way[11]         west   M4     89.964
head_w_way[12:13]      west   M6     90.000 to 90.128
head_w_way[2]          west   M4     90.156
head_w_way[14]         west   M4     90.252
head_w_way[15:17]      west   M6     90.256 to 90.512
head_w_way[18]         west   M4     90.540
head_w_way[19]         west   M6     90.640
head_w_way[20]         west   M4     90.732
head_w_way[21:22]      west   M6     90.768 to 90.896
stat_w_code[0]         west   M4     90.924
head_w_way[23]         west   M6     91.024
stat_w_code[3]         west   M4     91.116
stat_w_code[4:5]       west   M6     91.152 to 91.280
stat_w_code[6]         west   M4     91.404
stat_w_code[7:8]       west   M6     91.408 to 91.536
stat_w_code[9]         west   M4     91.596
stat_w_code[10]        west   M6     91.664
stat_w_code[1]         west   M4     91.692
stat_w_code[11:12]     west   M6     91.792 to 91.920
stat_w_code[13]        west   M4     91.980
stat_w_code[14]        west   M6     92.048
stat_w_code[15]        west   M4     92.172
stat_w_code[16:18]     west   M6     92.176 to 92.432
stat_w_code[19]        west   M4     92.460
stat_w_code[2]         west   M4     92.556
stat_w_code[20:22]     west   M6     92.560 to 92.816
stat_w_code[23]        west   M4     92.844
stat_w_credit[1]       west   M6     92.944
stat_w_credit[2]       west   M4     93.036
stat_w_credit[3:4]     west   M6     93.072 to 93.200
stat_w_credit[0]       west   M4     93.324
stat_w_credit[5:7]     west   M4     93.420 to 93.900
scan_in                north  M5     36.876
test_mode              north  M5     38.076
scan_en                north  M5     39.036
rst_n                  north  M5     40.476
clk                    north  M5     41.676
scan_out               north  M5     42.876
stat_e_credit[6:4]     east   M4     93.900 to 93.420
stat_e_credit[3:2]     east   M6     93.200 to 93.072
stat_e_credit[1]       east   M4     93.036
stat_e_credit[0]       east   M6     92.944
stat_e_code[20]        east   M4     92.844
stat_e_code[19:17]     east   M6     92.816 to 92.560
stat_e_code[16]        east   M4     92.460
stat_e_code[15:13]     east   M6     92.432 to 92.176
stat_e_code[12]        east   M4     92.172
stat_e_code[11]        east   M6     92.048
stat_e_code[10]        east   M4     91.980
stat_e_code[9:7]       east   M6     91.920 to 91.664
stat_e_code[6]         east   M4     91.596
stat_e_code[5:4]       east   M6     91.536 to 91.408
stat_e_code[3]         east   M4     91.404
stat_e_code[2:1]       east   M6     91.280 to 91.152
stat_e_code[0]         east   M4     91.116
head_e_way[20:18]      east   M6     91.024 to 90.768
head_e_way[17]         east   M4     90.732
head_e_way[16]         east   M6     90.640
head_e_way[15]         east   M4     90.540
head_e_way[14:12]      east   M6     90.512 to 90.256
head_e_way[11]         east   M4     90.252
head_e_way[10:9]       east   M6     90.128 to 90.000
head_e_way[8]          east   M4     89.964
head_e_way[7:6]        east   M6     89.872 to 89.744
head_e_way[5]          east   M4     89.676
head_e_way[4:3]        east   M6     89.616 to 89.488
head_e_way[2]          east   M4     89.388
head_e_way[1:0]        east   M6     89.360 to 89.232
head_e_valid[6]        east   M6     89.104
head_e_valid[5]        east   M4     89.100
head_e_valid[4:3]      east   M6     88.976 to 88.848
head_e_valid[2:0]      east   M4     88.812 to 88.236
head_e_trim_id[41]     east   M4     88.044
head_e_trim_id[40]     east   M6     87.824
head_e_trim_id[39]     east   M4     87.756
head_e_trim_id[38:36]  east   M6     87.696 to 87.440
head_e_trim_id[35]     east   M4     87.372
head_e_trim_id[34:33]  east   M6     87.312 to 87.184
head_e_trim_id[32]     east   M4     87.180
head_e_trim_id[31:29]  east   M6     87.056 to 86.800
head_e_trim_id[28]     east   M4     86.796
head_e_trim_id[27]     east   M6     86.672
head_e_trim_id[26]     east   M4     86.604
head_e_trim_id[25:24]  east   M6     86.544 to 86.416
head_e_trim_id[23]     east   M4     86.316
head_e_trim_id[22:20]  east   M6     86.288 to 86.032
head_e_trim_id[19]     east   M4     85.932
head_e_trim_id[18:17]  east   M6     85.904 to 85.776
head_e_trim_id[16]     east   M4     85.740
head_e_trim_id[15:14]  east   M6     85.648 to 85.520
head_e_trim_id[13]     east   M4     85.452
head_e_trim_id[12:11]  east   M6     85.392 to 85.264
head_e_trim_id[10]     east   M4     85.164
head_e_trim_id[9:7]    east   M6     85.136 to 84.880
head_e_trim_id[6]      east   M4     84.876
head_e_trim_id[5:4]    east   M6     84.752 to 84.624
head_e_trim_id[3]      east   M4     84.588
head_e_trim_id[2:1]    east   M6     84.496 to 84.368
head_e_trim_id[0]      east   M4     84.300
head_e_trim[6:5]       east   M6     84.240 to 84.112
head_e_trim[4]         east   M4     84.012
head_e_trim[3:2]       east   M6     83.984 to 83.856
head_e_trim[1]         east   M4     83.820
head_e_trim[0]         east   M6     83.728
head_e_tag[97:96]      east   M6     83.600 to 83.472
head_e_tag[95:92]      east   M4     83.436 to 82.572
head_e_tag[91]         east   M6     82.448
head_e_tag[90]         east   M4     82.380
head_e_tag[89:87]      east   M6     82.320 to 82.064
head_e_tag[86]         east   M4     81.996
head_e_tag[85:84]      east   M6     81.936 to 81.808
head_e_tag[83]         east   M4     81.804
head_e_tag[82:81]      east   M6     81.680 to 81.552
head_e_tag[80]         east   M4     81.516
head_e_tag[79:77]      east   M6     81.424 to 81.168
head_e_tag[76]         east   M4     81.132
head_e_tag[75]         east   M6     81.040
head_e_tag[74]         east   M4     80.940
head_e_tag[73:71]      east   M6     80.912 to 80.656
head_e_tag[70]         east   M4     80.652
head_e_tag[69:68]      east   M6     80.528 to 80.400
head_e_tag[67]         east   M4     80.364
head_e_tag[66:65]      east   M6     80.272 to 80.144
head_e_tag[64]         east   M4     80.076
head_e_tag[63:62]      east   M6     80.016 to 79.888
head_e_tag[61]         east   M4     79.788
head_e_tag[60:58]      east   M6     79.760 to 79.504
head_e_tag[57]         east   M4     79.500
head_e_tag[56:55]      east   M6     79.376 to 79.248
head_e_tag[54]         east   M4     79.212
head_e_tag[53]         east   M6     79.120
head_e_tag[52]         east   M4     79.020
head_e_tag[51:49]      east   M6     78.992 to 78.736
head_e_tag[48]         east   M4     78.636
head_e_tag[47:45]      east   M6     78.608 to 78.352
head_e_tag[44]         east   M4     78.348
head_e_tag[43]         east   M6     78.224
head_e_tag[42]         east   M4     78.156
head_e_tag[41:40]      east   M6     78.096 to 77.968
head_e_tag[39:37]      east   M4     77.772 to 77.292
head_e_tag[36]         east   M6     77.072
head_e_tag[35]         east   M4     77.004
head_e_tag[34:33]      east   M6     76.944 to 76.816
head_e_tag[32]         east   M4     76.716
head_e_tag[31:29]      east   M6     76.688 to 76.432
head_e_tag[28]         east   M4     76.332
head_e_tag[27:26]      east   M6     76.304 to 76.176
head_e_tag[25]         east   M4     76.140
head_e_tag[24:23]      east   M6     76.048 to 75.920
head_e_tag[22]         east   M4     75.852
head_e_tag[21:20]      east   M6     75.792 to 75.664
head_e_tag[19]         east   M4     75.660
head_e_tag[18:16]      east   M6     75.536 to 75.280
head_e_tag[15]         east   M4     75.276
head_e_tag[14:13]      east   M6     75.152 to 75.024
head_e_tag[12]         east   M4     74.988
head_e_tag[11:10]      east   M6     74.896 to 74.768
head_e_tag[9]          east   M4     74.700
head_e_tag[8:7]        east   M6     74.640 to 74.512
head_e_tag[6]          east   M4     74.412
head_e_tag[5:4]        east   M6     74.384 to 74.256
head_e_tag[3]          east   M4     74.220
head_e_tag[2:0]        east   M6     74.128 to 73.872
head_e_svc[111]        east   M4     73.836
head_e_svc[110:109]    east   M6     73.744 to 73.616
head_e_svc[108]        east   M4     73.548
head_e_svc[107:106]    east   M6     73.488 to 73.360
head_e_svc[105]        east   M4     73.356
head_e_svc[104:102]    east   M6     73.232 to 72.976
head_e_svc[101]        east   M4     72.972
head_e_svc[100]        east   M6     72.848
head_e_svc[99]         east   M4     72.780
head_e_svc[98:97]      east   M6     72.720 to 72.592
head_e_svc[96:93]      east   M4     72.492 to 71.628
head_e_svc[92:91]      east   M6     71.568 to 71.440
head_e_svc[90]         east   M4     71.340
head_e_svc[89:87]      east   M6     71.312 to 71.056
head_e_svc[86]         east   M4     71.052
head_e_svc[85]         east   M6     70.928
head_e_svc[84]         east   M4     70.860
head_e_svc[83:81]      east   M6     70.800 to 70.544
head_e_svc[80]         east   M4     70.476
head_e_svc[79:78]      east   M6     70.416 to 70.288
head_e_svc[77]         east   M4     70.188
head_e_svc[76:74]      east   M6     70.160 to 69.904
head_e_svc[73]         east   M4     69.900
head_e_svc[72:71]      east   M6     69.776 to 69.648
head_e_svc[70]         east   M4     69.612
head_e_svc[69]         east   M6     69.520
head_e_svc[68]         east   M4     69.420
head_e_svc[67:65]      east   M6     69.392 to 69.136
head_e_svc[64]         east   M4     69.036
head_e_svc[63:61]      east   M6     69.008 to 68.752
head_e_svc[60]         east   M4     68.748
head_e_svc[59]         east   M6     68.624
head_e_svc[58]         east   M4     68.556
head_e_svc[57:55]      east   M6     68.496 to 68.240
head_e_svc[54]         east   M4     68.172
head_e_svc[53:52]      east   M6     68.112 to 67.984
head_e_svc[51]         east   M4     67.980
head_e_svc[50:49]      east   M6     67.856 to 67.728
head_e_svc[48]         east   M4     67.692
head_e_svc[47:45]      east   M6     67.600 to 67.344
head_e_svc[44]         east   M4     67.308
head_e_svc[43]         east   M6     67.216
head_e_svc[42:39]      east   M4     67.116 to 66.252
head_e_svc[38:37]      east   M6     66.192 to 66.064
head_e_svc[36]         east   M4     66.060
head_e_svc[35:33]      east   M6     65.936 to 65.680
head_e_svc[32]         east   M4     65.676
head_e_svc[31:30]      east   M6     65.552 to 65.424
head_e_svc[29]         east   M4     65.388
head_e_svc[28]         east   M6     65.296
head_e_svc[27]         east   M4     65.196
head_e_svc[26:24]      east   M6     65.168 to 64.912
head_e_svc[23]         east   M4     64.812
head_e_svc[22:21]      east   M6     64.784 to 64.656
head_e_svc[20]         east   M4     64.620
head_e_svc[19:17]      east   M6     64.528 to 64.272
head_e_svc[16]         east   M4     64.236
head_e_svc[15:14]      east   M6     64.144 to 64.016
head_e_svc[13]         east   M4     63.948
head_e_svc[12:11]      east   M6     63.888 to 63.760
head_e_svc[10]         east   M4     63.756
head_e_svc[9:7]        east   M6     63.632 to 63.376
head_e_svc[6]          east   M4     63.372
head_e_svc[5]          east   M6     63.248
head_e_svc[4]          east   M4     63.180
head_e_svc[3:2]        east   M6     63.120 to 62.992
head_e_svc[1]          east   M4     62.892
head_e_svc[0]          east   M6     62.864
head_e_set[48:47]      east   M6     62.736 to 62.608
head_e_set[46]         east   M4     62.508
head_e_set[45:44]      east   M6     62.480 to 62.352
head_e_set[43]         east   M4     62.316
head_e_set[42:41]      east   M6     62.224 to 62.096
head_e_set[40]         east   M4     62.028
head_e_set[39:38]      east   M6     61.968 to 61.840
head_e_set[37:34]      east   M4     61.740 to 60.876
head_e_set[33:32]      east   M6     60.816 to 60.688
head_e_set[31]         east   M4     60.588
head_e_set[30:29]      east   M6     60.560 to 60.432
head_e_set[28]         east   M4     60.396
head_e_set[27:25]      east   M6     60.304 to 60.048
head_e_set[24]         east   M4     60.012
head_e_set[23]         east   M6     59.920
head_e_set[22]         east   M4     59.820
head_e_set[21:19]      east   M6     59.792 to 59.536
head_e_set[18]         east   M4     59.532
head_e_set[17:15]      east   M6     59.408 to 59.152
head_e_set[14]         east   M4     59.148
head_e_set[13]         east   M6     59.024
head_e_set[12]         east   M4     58.956
head_e_set[11:9]       east   M6     58.896 to 58.640
head_e_set[8]          east   M4     58.572
head_e_set[7:6]        east   M6     58.512 to 58.384
head_e_set[5]          east   M4     58.380
head_e_set[4:3]        east   M6     58.256 to 58.128
head_e_set[2]          east   M4     58.092
head_e_set[1:0]        east   M6     58.000 to 57.872
head_e_kind[6]         east   M6     57.744
head_e_kind[5]         east   M4     57.708
head_e_kind[4]         east   M6     57.616
head_e_kind[3]         east   M4     57.516
head_e_kind[2:0]       east   M6     57.488 to 57.232
head_e_id[41]          east   M4     57.228
head_e_id[40:39]       east   M6     57.104 to 56.976
head_e_id[38]          east   M4     56.940
head_e_id[37:36]       east   M6     56.848 to 56.720
head_e_id[35]          east   M4     56.652
head_e_id[34:33]       east   M6     56.592 to 56.464
head_e_id[32:29]       east   M4     56.364 to 55.596
head_e_id[28:27]       east   M6     55.440 to 55.312
head_e_id[26]          east   M4     55.212
head_e_id[25:23]       east   M6     55.184 to 54.928
head_e_id[22]          east   M4     54.924
head_e_id[21]          east   M6     54.800
head_e_id[20]          east   M4     54.732
head_e_id[19:17]       east   M6     54.672 to 54.416
head_e_id[16]          east   M4     54.348
head_e_id[15:14]       east   M6     54.288 to 54.160
head_e_id[13]          east   M4     54.156
head_e_id[12:10]       east   M6     54.032 to 53.776
head_e_id[9]           east   M4     53.772
head_e_id[8]           east   M6     53.648
head_e_id[7]           east   M4     53.580
head_e_id[6:5]         east   M6     53.520 to 53.392
head_e_id[4]           east   M4     53.292
head_e_id[3:1]         east   M6     53.264 to 53.008
head_e_id[0]           east   M4     52.908
head_e_flags[55:54]    east   M6     52.880 to 52.752
head_e_flags[53]       east   M4     52.716
take_e_id[5:4]         east   M6     52.624 to 52.496
head_e_flags[52]       east   M4     52.428
take_e_id[3:2]         east   M6     52.368 to 52.240
head_e_flags[51]       east   M4     52.140
take_e_id[1:0]         east   M6     52.112 to 51.984
take_e_bank[6]         east   M6     51.856
head_e_flags[50]       east   M4     51.852
take_e_bank[5:4]       east   M6     51.728 to 51.600
head_e_flags[49]       east   M4     51.564
take_e_bank[3:2]       east   M6     51.472 to 51.344
head_e_flags[48]       east   M4     51.276
take_e_bank[1:0]       east   M6     51.216 to 51.088
head_e_flags[47:44]    east   M4     50.988 to 50.124
ret_e_way[2:1]         east   M6     50.064 to 49.936
head_e_flags[43]       east   M4     49.932
ret_e_way[0]           east   M6     49.808
ret_e_tag[13:12]       east   M6     49.680 to 49.552
head_e_flags[42]       east   M4     49.548
ret_e_tag[11]          east   M6     49.424
head_e_flags[41]       east   M4     49.356
ret_e_tag[10:9]        east   M6     49.296 to 49.168
head_e_flags[40]       east   M4     49.068
ret_e_tag[8:6]         east   M6     49.040 to 48.784
head_e_flags[39]       east   M4     48.780
ret_e_tag[5:4]         east   M6     48.656 to 48.528
head_e_flags[38]       east   M4     48.492
ret_e_tag[3:1]         east   M6     48.400 to 48.144
head_e_flags[37]       east   M4     48.108
ret_e_tag[0]           east   M6     48.016
head_e_flags[36]       east   M4     47.916
ret_e_set[6:4]         east   M6     47.888 to 47.632
head_e_flags[35]       east   M4     47.628
ret_e_set[3]           east   M6     47.504
head_e_flags[34]       east   M4     47.436
ret_e_set[2:0]         east   M6     47.376 to 47.120
head_e_flags[33]       east   M4     47.052
ret_e_op               east   M6     46.992
ret_e_bank[6]          east   M6     46.864
head_e_flags[32]       east   M4     46.764
ret_e_bank[5:3]        east   M6     46.736 to 46.480
head_e_flags[31]       east   M4     46.476
ret_e_bank[2:1]        east   M6     46.352 to 46.224
head_e_flags[30]       east   M4     46.188
ret_e_bank[0]          east   M6     46.096
head_e_flags[29]       east   M4     45.996
evt_e_tag[13:11]       east   M6     45.968 to 45.712
head_e_flags[28]       east   M4     45.612
evt_e_tag[10]          east   M6     45.584
head_e_flags[27:25]    east   M4     45.324 to 44.748
evt_e_tag[9:8]         east   M6     44.688 to 44.560
head_e_flags[24]       east   M4     44.556
evt_e_tag[7:6]         east   M6     44.432 to 44.304
head_e_flags[23]       east   M4     44.268
evt_e_tag[5:3]         east   M6     44.176 to 43.920
head_e_flags[22]       east   M4     43.884
evt_e_tag[2]           east   M6     43.792
head_e_flags[21]       east   M4     43.692
evt_e_tag[1:0]         east   M6     43.664 to 43.536
evt_e_svc[15]          east   M6     43.408
head_e_flags[20]       east   M4     43.404
evt_e_svc[14:13]       east   M6     43.280 to 43.152
head_e_flags[19]       east   M4     43.116
evt_e_svc[12:11]       east   M6     43.024 to 42.896
head_e_flags[18]       east   M4     42.828
evt_e_svc[10:9]        east   M6     42.768 to 42.640
head_e_flags[17]       east   M4     42.636
evt_e_svc[8:6]         east   M6     42.512 to 42.256
head_e_flags[16]       east   M4     42.252
evt_e_svc[5:4]         east   M6     42.128 to 42.000
head_e_flags[15]       east   M4     41.964
evt_e_svc[3:2]         east   M6     41.872 to 41.744
head_e_flags[14]       east   M4     41.676
evt_e_svc[1:0]         east   M6     41.616 to 41.488
head_e_flags[13]       east   M4     41.388
evt_e_set[6:5]         east   M6     41.360 to 41.232
head_e_flags[12]       east   M4     41.196
evt_e_set[4:2]         east   M6     41.104 to 40.848
head_e_flags[11]       east   M4     40.812
evt_e_set[1:0]         east   M6     40.720 to 40.592
head_e_flags[10]       east   M4     40.524
evt_e_flags[7:6]       east   M6     40.464 to 40.336
head_e_flags[9]        east   M4     40.332
evt_e_flags[5]         east   M6     40.208
head_e_flags[8:6]      east   M4     39.948 to 39.468
evt_e_flags[4]         east   M6     39.184
head_e_flags[5]        east   M4     39.084
evt_e_flags[3:2]       east   M6     39.056 to 38.928
head_e_flags[4]        east   M4     38.892
evt_e_flags[1:0]       east   M6     38.800 to 38.672
head_e_flags[3]        east   M4     38.604
evt_e_bank[6:5]        east   M6     38.544 to 38.416
head_e_flags[2]        east   M4     38.316
evt_e_bank[4:2]        east   M6     38.288 to 38.032
head_e_flags[1]        east   M4     38.028
evt_e_bank[1]          east   M6     37.904
head_e_flags[0]        east   M4     37.836
evt_e_bank[0]          east   M6     37.776
=====================  =====  =====  ================
