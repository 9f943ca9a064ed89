cpe_bank pin order
==================

The ``cpe_bank`` layout is 83.322 x 96.120 um and has 1208 signal pins. The supply pins are the straps of the LEF abstract and are not listed.

This file is written by scripts/pin_order.tcl from build/cpe_bank/final.odb (SHA-256 f0231966c6db10ae...). It is regenerated with ``make pin-orders`` and is not edited by hand.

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
evt_w_bank[0]          west   M4     37.692
evt_w_bank[1]          west   M6     37.776
head_w_flags[8]        west   M4     37.884
evt_w_bank[2]          west   M6     37.904
head_w_flags[9]        west   M4     37.980
evt_w_bank[3:4]        west   M6     38.032 to 38.160
head_w_flags[10]       west   M4     38.220
evt_w_bank[5]          west   M6     38.288
ret_w_bank[0]          west   M4     38.412
evt_w_bank[6:7]        west   M6     38.416 to 38.544
evt_w_flags[0]         west   M6     38.672
head_w_flags[11:12]    west   M4     38.700 to 38.796
evt_w_flags[1:2]       west   M6     38.800 to 38.928
head_w_flags[13]       west   M4     39.036
evt_w_flags[3:4]       west   M6     39.056 to 39.184
take_w_bank[0]         west   M4     39.228
head_w_flags[14:16]    west   M4     39.468 to 39.852
head_w_flags[0]        west   M4     40.044
evt_w_flags[5]         west   M6     40.208
head_w_flags[17]       west   M4     40.284
evt_w_flags[6:7]       west   M6     40.336 to 40.464
head_w_flags[18]       west   M4     40.572
evt_w_set[0:2]         west   M6     40.592 to 40.848
head_w_flags[1]        west   M4     40.860
head_w_flags[19]       west   M4     40.956
evt_w_set[3]           west   M6     40.976
head_w_flags[20]       west   M4     41.100
evt_w_set[4:6]         west   M6     41.104 to 41.360
head_w_flags[21]       west   M4     41.388
evt_w_svc[0:1]         west   M6     41.488 to 41.616
head_w_flags[2]        west   M4     41.628
head_w_flags[22]       west   M4     41.724
evt_w_svc[2:4]         west   M6     41.744 to 42.000
head_w_flags[23]       west   M4     42.012
evt_w_svc[5]           west   M6     42.128
head_w_flags[24]       west   M4     42.204
evt_w_svc[6:7]         west   M6     42.256 to 42.384
head_w_flags[3]        west   M4     42.444
evt_w_svc[8]           west   M6     42.512
head_w_flags[25]       west   M4     42.540
evt_w_svc[9:10]        west   M6     42.640 to 42.768
head_w_flags[26]       west   M4     42.828
evt_w_svc[11:12]       west   M6     42.896 to 43.024
head_w_flags[27]       west   M4     43.116
evt_w_svc[13]          west   M6     43.152
head_w_flags[4]        west   M4     43.260
evt_w_svc[14]          west   M6     43.280
head_w_flags[28]       west   M4     43.356
evt_w_svc[15]          west   M6     43.408
evt_w_tag[0]           west   M6     43.536
head_w_flags[29]       west   M4     43.644
evt_w_tag[1:2]         west   M6     43.664 to 43.792
head_w_flags[30]       west   M4     43.884
evt_w_tag[3:4]         west   M6     43.920 to 44.048
head_w_flags[5]        west   M4     44.076
evt_w_tag[5:6]         west   M6     44.176 to 44.304
head_w_flags[31]       west   M4     44.364
evt_w_tag[7]           west   M6     44.432
head_w_flags[32]       west   M4     44.460
evt_w_tag[8:9]         west   M6     44.560 to 44.688
head_w_flags[33]       west   M4     44.700
head_w_flags[6]        west   M4     44.892
head_w_flags[34:36]    west   M4     45.180 to 45.516
evt_w_tag[10]          west   M6     45.584
head_w_flags[7]        west   M4     45.708
evt_w_tag[11:12]       west   M6     45.712 to 45.840
head_w_flags[37]       west   M4     45.948
evt_w_tag[13]          west   M6     45.968
ret_w_bank[1:2]        west   M6     46.096 to 46.224
head_w_flags[38:39]    west   M4     46.236 to 46.332
ret_w_bank[3:4]        west   M6     46.352 to 46.480
head_w_id[0]           west   M4     46.524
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
head_w_flags[43]       west   M4     47.580
ret_w_set[4:5]         west   M6     47.632 to 47.760
head_w_flags[44]       west   M4     47.868
ret_w_set[6]           west   M6     47.888
ret_w_tag[0]           west   M6     48.016
head_w_id[2]           west   M4     48.108
ret_w_tag[1]           west   M6     48.144
head_w_flags[45]       west   M4     48.204
ret_w_tag[2:3]         west   M6     48.272 to 48.400
head_w_flags[46]       west   M4     48.492
ret_w_tag[4:5]         west   M6     48.528 to 48.656
head_w_flags[47]       west   M4     48.684
ret_w_tag[6:7]         west   M6     48.784 to 48.912
head_w_id[3]           west   M4     48.924
head_w_flags[48]       west   M4     49.020
ret_w_tag[8:10]        west   M6     49.040 to 49.296
head_w_flags[49]       west   M4     49.308
ret_w_tag[11:12]       west   M6     49.424 to 49.552
head_w_flags[50]       west   M4     49.596
ret_w_tag[13]          west   M6     49.680
head_w_id[4]           west   M4     49.740
ret_w_way[0]           west   M6     49.808
head_w_flags[51]       west   M4     49.836
ret_w_way[1:2]         west   M6     49.936 to 50.064
head_w_flags[52:53]    west   M4     50.124 to 50.364
head_w_id[5]           west   M4     50.556
head_w_flags[54:55]    west   M4     50.844 to 50.940
take_w_bank[1]         west   M6     51.088
head_w_flags[56]       west   M4     51.180
take_w_bank[2:3]       west   M6     51.216 to 51.344
head_w_kind[0]         west   M4     51.372
take_w_bank[4:5]       west   M6     51.472 to 51.600
head_w_flags[57]       west   M4     51.660
take_w_bank[6:7]       west   M6     51.728 to 51.856
head_w_flags[58]       west   M4     51.900
take_w_id[0]           west   M6     51.984
head_w_flags[59]       west   M4     51.996
take_w_id[1]           west   M6     52.112
head_w_set[0]          west   M4     52.188
take_w_id[2:3]         west   M6     52.240 to 52.368
head_w_flags[60]       west   M4     52.428
take_w_id[4:5]         west   M6     52.496 to 52.624
head_w_flags[61]       west   M4     52.716
head_w_flags[62]       west   M6     52.752
head_w_flags[63]       west   M4     52.812
head_w_id[6]           west   M6     52.880
head_w_set[1]          west   M4     53.004
head_w_id[7:8]         west   M6     53.008 to 53.136
head_w_id[9]           west   M4     53.244
head_w_id[10:12]       west   M6     53.264 to 53.520
head_w_id[13]          west   M4     53.532
head_w_id[14:15]       west   M6     53.648 to 53.776
head_w_set[2]          west   M4     53.820
head_w_id[16]          west   M6     53.904
head_w_id[17]          west   M4     53.916
head_w_id[18]          west   M6     54.032
head_w_id[19]          west   M4     54.060
head_w_id[20:21]       west   M6     54.160 to 54.288
head_w_id[22]          west   M4     54.348
head_w_id[23:24]       west   M6     54.416 to 54.544
head_w_set[3]          west   M4     54.588
head_w_id[25]          west   M6     54.672
head_w_id[26]          west   M4     54.684
head_w_id[27:28]       west   M6     54.800 to 54.928
head_w_id[29]          west   M4     54.972
head_w_id[30]          west   M6     55.056
head_w_id[31]          west   M4     55.164
head_w_id[32:33]       west   M6     55.184 to 55.312
head_w_set[4]          west   M4     55.404
head_w_id[34]          west   M6     55.440
head_w_id[35:37]       west   M4     55.500 to 56.076
head_w_set[5]          west   M4     56.220
head_w_id[38]          west   M4     56.316
head_w_id[39:40]       west   M6     56.464 to 56.592
head_w_id[41]          west   M4     56.604
head_w_id[42]          west   M6     56.720
head_w_id[43]          west   M4     56.844
head_w_id[44:45]       west   M6     56.848 to 56.976
head_w_set[6]          west   M4     57.036
head_w_id[46:47]       west   M6     57.104 to 57.232
head_w_kind[1]         west   M4     57.324
head_w_kind[2]         west   M6     57.360
head_w_kind[3]         west   M4     57.420
head_w_kind[4:5]       west   M6     57.488 to 57.616
head_w_kind[6]         west   M4     57.660
head_w_kind[7]         west   M6     57.744
head_w_svc[0]          west   M4     57.852
head_w_set[7:9]        west   M6     57.872 to 58.128
head_w_set[10]         west   M4     58.140
head_w_set[11]         west   M6     58.256
head_w_set[12]         west   M4     58.380
head_w_set[13]         west   M6     58.384
head_w_set[14]         west   M4     58.476
head_w_set[15:16]      west   M6     58.512 to 58.640
head_w_svc[1]          west   M4     58.668
head_w_set[17:18]      west   M6     58.768 to 58.896
head_w_set[19]         west   M4     58.908
head_w_set[20:21]      west   M6     59.024 to 59.152
head_w_set[22]         west   M4     59.196
head_w_set[23]         west   M6     59.280
head_w_set[24]         west   M4     59.292
head_w_set[25]         west   M6     59.408
head_w_svc[2]          west   M4     59.484
head_w_set[26:27]      west   M6     59.536 to 59.664
head_w_set[28]         west   M4     59.724
head_w_set[29:30]      west   M6     59.792 to 59.920
head_w_set[31]         west   M4     60.012
head_w_set[32:33]      west   M6     60.048 to 60.176
head_w_svc[3]          west   M4     60.300
head_w_set[34]         west   M6     60.304
head_w_set[35]         west   M4     60.396
head_w_set[36]         west   M6     60.432
head_w_set[37]         west   M4     60.540
head_w_set[38:40]      west   M6     60.560 to 60.816
head_w_set[41]         west   M4     60.828
head_w_svc[4]          west   M4     61.068
head_w_set[42:44]      west   M4     61.164 to 61.644
head_w_set[45]         west   M6     61.840
head_w_svc[5]          west   M4     61.884
head_w_set[46]         west   M6     61.968
head_w_set[47]         west   M4     61.980
head_w_set[48:49]      west   M6     62.096 to 62.224
head_w_set[50]         west   M4     62.268
head_w_set[51:52]      west   M6     62.352 to 62.480
head_w_set[53]         west   M4     62.556
head_w_set[54]         west   M6     62.608
head_w_svc[6]          west   M4     62.700
head_w_set[55]         west   M6     62.736
head_w_svc[16]         west   M4     62.796
head_w_svc[17:18]      west   M6     62.864 to 62.992
head_w_svc[19]         west   M4     63.084
head_w_svc[20:21]      west   M6     63.120 to 63.248
head_w_svc[22]         west   M4     63.324
head_w_svc[23:24]      west   M6     63.376 to 63.504
head_w_svc[7]          west   M4     63.516
head_w_svc[25:26]      west   M6     63.632 to 63.760
head_w_svc[27]         west   M4     63.804
head_w_svc[28]         west   M6     63.888
head_w_svc[29]         west   M4     63.900
head_w_svc[30]         west   M6     64.016
head_w_svc[31]         west   M4     64.140
head_w_svc[32:33]      west   M6     64.144 to 64.272
head_w_svc[8]          west   M4     64.332
head_w_svc[34:35]      west   M6     64.400 to 64.528
head_w_svc[36]         west   M4     64.620
head_w_svc[37:38]      west   M6     64.656 to 64.784
head_w_svc[39]         west   M4     64.860
head_w_svc[40]         west   M6     64.912
head_w_svc[41]         west   M4     64.956
head_w_svc[42]         west   M6     65.040
head_w_svc[9]          west   M4     65.148
head_w_svc[43:44]      west   M6     65.168 to 65.296
head_w_svc[45]         west   M4     65.388
head_w_svc[46:47]      west   M6     65.424 to 65.552
head_w_svc[48]         west   M4     65.676
head_w_svc[49:51]      west   M6     65.680 to 65.936
head_w_svc[10]         west   M4     65.964
head_w_svc[52]         west   M4     66.060
head_w_svc[53:54]      west   M6     66.064 to 66.192
head_w_svc[55:56]      west   M4     66.204 to 66.492
head_w_svc[11]         west   M4     66.588
head_w_svc[57:58]      west   M4     66.876 to 67.020
head_w_svc[59]         west   M6     67.216
head_w_svc[60]         west   M4     67.308
head_w_svc[61]         west   M6     67.344
head_w_svc[12]         west   M4     67.404
head_w_svc[62:63]      west   M6     67.472 to 67.600
head_w_svc[64]         west   M4     67.644
head_w_svc[65:66]      west   M6     67.728 to 67.856
head_w_svc[67]         west   M4     67.932
head_w_svc[68:69]      west   M6     67.984 to 68.112
head_w_svc[70]         west   M4     68.124
head_w_svc[13]         west   M4     68.220
head_w_svc[71:72]      west   M6     68.240 to 68.368
head_w_svc[73]         west   M4     68.460
head_w_svc[74:75]      west   M6     68.496 to 68.624
head_w_svc[76]         west   M4     68.748
head_w_svc[77:79]      west   M6     68.752 to 69.008
head_w_svc[14]         west   M4     69.036
head_w_svc[80]         west   M6     69.136
head_w_svc[81]         west   M4     69.180
head_w_svc[82]         west   M6     69.264
head_w_svc[83]         west   M4     69.276
head_w_svc[84:85]      west   M6     69.392 to 69.520
head_w_svc[86]         west   M4     69.564
head_w_svc[87:88]      west   M6     69.648 to 69.776
head_w_svc[15]         west   M4     69.804
head_w_svc[89]         west   M6     69.904
head_w_svc[90]         west   M4     69.996
head_w_svc[91:92]      west   M6     70.032 to 70.160
head_w_svc[93]         west   M4     70.284
head_w_svc[94]         west   M6     70.288
head_w_svc[95]         west   M4     70.380
head_w_svc[96:97]      west   M6     70.416 to 70.544
head_w_tag[0]          west   M4     70.620
head_w_svc[98:99]      west   M6     70.672 to 70.800
head_w_svc[100]        west   M4     70.812
head_w_svc[101:102]    west   M6     70.928 to 71.056
head_w_svc[103]        west   M4     71.100
head_w_svc[104:105]    west   M6     71.184 to 71.312
head_w_svc[106]        west   M4     71.340
head_w_tag[1]          west   M4     71.436
head_w_svc[107:108]    west   M6     71.440 to 71.568
head_w_svc[109:111]    west   M4     71.628 to 72.156
head_w_tag[2]          west   M4     72.252
head_w_svc[112]        west   M4     72.540
head_w_svc[113]        west   M6     72.592
head_w_svc[114]        west   M4     72.684
head_w_svc[115:116]    west   M6     72.720 to 72.848
head_w_svc[117]        west   M4     72.972
head_w_svc[118]        west   M6     72.976
head_w_tag[3]          west   M4     73.068
head_w_svc[119:120]    west   M6     73.104 to 73.232
head_w_svc[121]        west   M4     73.356
head_w_svc[122:123]    west   M6     73.360 to 73.488
head_w_svc[124]        west   M4     73.500
head_w_svc[125:126]    west   M6     73.616 to 73.744
head_w_svc[127]        west   M4     73.788
head_w_tag[14]         west   M6     73.872
head_w_tag[4]          west   M4     73.884
head_w_tag[15]         west   M6     74.000
head_w_tag[16]         west   M4     74.124
head_w_tag[17:19]      west   M6     74.128 to 74.384
head_w_tag[20]         west   M4     74.412
head_w_tag[21]         west   M6     74.512
head_w_tag[22]         west   M4     74.604
head_w_tag[23]         west   M6     74.640
head_w_tag[5]          west   M4     74.700
head_w_tag[24:25]      west   M6     74.768 to 74.896
head_w_tag[26]         west   M4     74.940
head_w_tag[27:28]      west   M6     75.024 to 75.152
head_w_tag[29]         west   M4     75.228
head_w_tag[30:31]      west   M6     75.280 to 75.408
head_w_tag[6]          west   M4     75.516
head_w_tag[32]         west   M6     75.536
head_w_tag[33]         west   M4     75.660
head_w_tag[34]         west   M6     75.664
head_w_tag[35]         west   M4     75.756
head_w_tag[36:37]      west   M6     75.792 to 75.920
head_w_tag[38]         west   M4     76.044
head_w_tag[39:40]      west   M6     76.048 to 76.176
head_w_tag[7]          west   M4     76.284
head_w_tag[41:42]      west   M6     76.304 to 76.432
head_w_tag[43]         west   M4     76.476
head_w_tag[44:45]      west   M6     76.560 to 76.688
head_w_tag[46]         west   M4     76.764
head_w_tag[47]         west   M6     76.816
head_w_tag[48]         west   M4     76.860
head_w_tag[49:50]      west   M6     76.944 to 77.072
head_w_tag[8]          west   M4     77.100
head_w_tag[51:53]      west   M4     77.292 to 77.820
head_w_tag[9]          west   M4     77.916
head_w_tag[54:55]      west   M6     77.968 to 78.096
head_w_tag[56]         west   M4     78.108
head_w_tag[57]         west   M6     78.224
head_w_tag[58]         west   M4     78.348
head_w_tag[59:61]      west   M6     78.352 to 78.608
head_w_tag[62]         west   M4     78.636
head_w_tag[10]         west   M4     78.732
head_w_tag[63:65]      west   M6     78.736 to 78.992
head_w_tag[66]         west   M4     79.020
head_w_tag[67]         west   M6     79.120
head_w_tag[68]         west   M4     79.164
head_w_tag[69:70]      west   M6     79.248 to 79.376
head_w_tag[71]         west   M4     79.452
head_w_tag[72]         west   M6     79.504
head_w_tag[11]         west   M4     79.548
head_w_tag[73:74]      west   M6     79.632 to 79.760
head_w_tag[75]         west   M4     79.836
head_w_tag[76:77]      west   M6     79.888 to 80.016
head_w_tag[78]         west   M4     80.076
head_w_tag[79]         west   M6     80.144
head_w_tag[80]         west   M4     80.268
head_w_tag[81]         west   M6     80.272
head_w_tag[12]         west   M4     80.364
head_w_tag[82:83]      west   M6     80.400 to 80.528
head_w_tag[84]         west   M4     80.604
head_w_tag[85:86]      west   M6     80.656 to 80.784
head_w_tag[87]         west   M4     80.892
head_w_tag[88:89]      west   M6     80.912 to 81.040
head_w_tag[90]         west   M4     81.084
head_w_tag[91]         west   M6     81.168
head_w_tag[13]         west   M4     81.180
head_w_tag[92]         west   M6     81.296
head_w_tag[93]         west   M4     81.420
head_w_tag[94:96]      west   M6     81.424 to 81.680
head_w_tag[97]         west   M4     81.708
head_w_tag[98:99]      west   M6     81.808 to 81.936
head_w_trim[0]         west   M4     81.996
head_w_tag[100]        west   M6     82.064
head_w_tag[101]        west   M4     82.140
head_w_tag[102]        west   M6     82.192
head_w_tag[103]        west   M4     82.236
head_w_tag[104:105]    west   M6     82.320 to 82.448
head_w_tag[106]        west   M4     82.524
head_w_trim_id[0]      west   M4     82.764
head_w_tag[107:109]    west   M4     82.956 to 83.340
head_w_tag[110]        west   M6     83.472
head_w_trim_id[1]      west   M4     83.580
head_w_tag[111]        west   M6     83.600
head_w_trim[1]         west   M6     83.728
head_w_trim[2]         west   M4     83.772
head_w_trim[3:4]       west   M6     83.856 to 83.984
head_w_trim[5]         west   M4     84.060
head_w_trim[6:7]       west   M6     84.112 to 84.240
head_w_trim_id[6]      west   M4     84.300
head_w_trim_id[7]      west   M6     84.368
head_w_trim_id[2]      west   M4     84.396
head_w_trim_id[8]      west   M6     84.496
head_w_trim_id[9]      west   M4     84.588
head_w_trim_id[10:11]  west   M6     84.624 to 84.752
head_w_trim_id[12]     west   M4     84.828
head_w_trim_id[13:14]  west   M6     84.880 to 85.008
head_w_trim_id[15]     west   M4     85.116
head_w_trim_id[16]     west   M6     85.136
head_w_trim_id[3]      west   M4     85.212
head_w_trim_id[17:18]  west   M6     85.264 to 85.392
head_w_trim_id[19]     west   M4     85.500
head_w_trim_id[20]     west   M6     85.520
head_w_trim_id[21]     west   M4     85.644
head_w_trim_id[22:24]  west   M6     85.648 to 85.904
head_w_trim_id[25]     west   M4     85.932
head_w_trim_id[4]      west   M4     86.028
head_w_trim_id[26:28]  west   M6     86.032 to 86.288
head_w_trim_id[29]     west   M4     86.316
head_w_trim_id[30:31]  west   M6     86.416 to 86.544
head_w_trim_id[32]     west   M4     86.556
head_w_trim_id[33]     west   M6     86.672
head_w_trim_id[34]     west   M4     86.748
head_w_trim_id[35]     west   M6     86.800
head_w_trim_id[5]      west   M4     86.844
head_w_trim_id[36:37]  west   M6     86.928 to 87.056
head_w_trim_id[38]     west   M4     87.084
head_w_trim_id[39:40]  west   M6     87.184 to 87.312
head_w_trim_id[41]     west   M4     87.372
head_w_trim_id[42]     west   M6     87.440
head_w_trim_id[43]     west   M4     87.564
head_w_trim_id[44]     west   M6     87.568
head_w_valid[0]        west   M4     87.660
head_w_trim_id[45:46]  west   M6     87.696 to 87.824
head_w_trim_id[47]     west   M4     87.900
head_w_valid[1]        west   M4     88.188
head_w_way[0]          west   M4     88.476
head_w_valid[2:3]      west   M4     88.620 to 88.716
head_w_valid[4:5]      west   M6     88.848 to 88.976
head_w_valid[6]        west   M4     89.004
head_w_valid[7]        west   M6     89.104
head_w_way[3]          west   M6     89.232
head_w_way[1]          west   M4     89.244
head_w_way[4]          west   M6     89.360
head_w_way[5]          west   M4     89.436
head_w_way[6:7]        west   M6     89.488 to 89.616
head_w_way[8]          west   M4     89.724
head_w_way[9]          west   M6     89.744
head_w_way[10]         west   M4     89.820
head_w_way[11:12]      west   M6     89.872 to 90.000
head_w_way[2]          west   M4     90.060
head_w_way[13]         west   M6     90.128
head_w_way[14]         west   M4     90.252
head_w_way[15:17]      west   M6     90.256 to 90.512
head_w_way[18]         west   M4     90.540
head_w_way[19:20]      west   M6     90.640 to 90.768
head_w_way[21]         west   M4     90.780
stat_w_code[0]         west   M4     90.876
head_w_way[22:23]      west   M6     90.896 to 91.024
stat_w_code[3]         west   M4     91.068
stat_w_code[4:5]       west   M6     91.152 to 91.280
stat_w_code[6]         west   M4     91.308
stat_w_code[7:8]       west   M6     91.408 to 91.536
stat_w_code[9]         west   M4     91.596
stat_w_code[10]        west   M6     91.664
stat_w_code[1]         west   M4     91.692
stat_w_code[11:12]     west   M6     91.792 to 91.920
stat_w_code[13]        west   M4     91.980
stat_w_code[14]        west   M6     92.048
stat_w_code[15]        west   M4     92.124
stat_w_code[16:17]     west   M6     92.176 to 92.304
stat_w_code[18]        west   M4     92.412
stat_w_code[19]        west   M6     92.432
stat_w_code[2]         west   M4     92.508
stat_w_code[20:21]     west   M6     92.560 to 92.688
stat_w_code[22]        west   M4     92.796
stat_w_code[23]        west   M6     92.816
stat_w_credit[1]       west   M6     92.944
stat_w_credit[2]       west   M4     93.036
stat_w_credit[3:4]     west   M6     93.072 to 93.200
stat_w_credit[5]       west   M4     93.228
stat_w_credit[0]       west   M4     93.324
stat_w_credit[6:7]     west   M4     93.564 to 93.852
scan_in                north  M5     36.876
test_mode              north  M5     38.076
scan_en                north  M5     39.036
rst_n                  north  M5     40.476
clk                    north  M5     41.676
scan_out               north  M5     42.876
stat_e_credit[6:4]     east   M4     93.852 to 93.228
stat_e_credit[3:2]     east   M6     93.200 to 93.072
stat_e_credit[1]       east   M4     93.036
stat_e_credit[0]       east   M6     92.944
stat_e_code[20]        east   M6     92.816
stat_e_code[19]        east   M4     92.796
stat_e_code[18:16]     east   M6     92.688 to 92.432
stat_e_code[15]        east   M4     92.412
stat_e_code[14:13]     east   M6     92.304 to 92.176
stat_e_code[12]        east   M4     92.124
stat_e_code[11]        east   M6     92.048
stat_e_code[10]        east   M4     91.980
stat_e_code[9:7]       east   M6     91.920 to 91.664
stat_e_code[6]         east   M4     91.596
stat_e_code[5:4]       east   M6     91.536 to 91.408
stat_e_code[3]         east   M4     91.308
stat_e_code[2:1]       east   M6     91.280 to 91.152
stat_e_code[0]         east   M4     91.068
head_e_way[20:19]      east   M6     91.024 to 90.896
head_e_way[18]         east   M4     90.780
head_e_way[17:16]      east   M6     90.768 to 90.640
head_e_way[15]         east   M4     90.540
head_e_way[14:12]      east   M6     90.512 to 90.256
head_e_way[11]         east   M4     90.252
head_e_way[10:8]       east   M6     90.128 to 89.872
head_e_way[7]          east   M4     89.820
head_e_way[6]          east   M6     89.744
head_e_way[5]          east   M4     89.724
head_e_way[4:3]        east   M6     89.616 to 89.488
head_e_way[2]          east   M4     89.436
head_e_way[1:0]        east   M6     89.360 to 89.232
head_e_valid[6]        east   M6     89.104
head_e_valid[5]        east   M4     89.004
head_e_valid[4:3]      east   M6     88.976 to 88.848
head_e_valid[2:0]      east   M4     88.716 to 88.188
head_e_trim_id[41]     east   M4     87.900
head_e_trim_id[40:38]  east   M6     87.824 to 87.568
head_e_trim_id[37]     east   M4     87.564
head_e_trim_id[36]     east   M6     87.440
head_e_trim_id[35]     east   M4     87.372
head_e_trim_id[34:33]  east   M6     87.312 to 87.184
head_e_trim_id[32]     east   M4     87.084
head_e_trim_id[31:29]  east   M6     87.056 to 86.800
head_e_trim_id[28]     east   M4     86.748
head_e_trim_id[27]     east   M6     86.672
head_e_trim_id[26]     east   M4     86.556
head_e_trim_id[25:24]  east   M6     86.544 to 86.416
head_e_trim_id[23]     east   M4     86.316
head_e_trim_id[22:20]  east   M6     86.288 to 86.032
head_e_trim_id[19]     east   M4     85.932
head_e_trim_id[18:16]  east   M6     85.904 to 85.648
head_e_trim_id[15]     east   M4     85.644
head_e_trim_id[14]     east   M6     85.520
head_e_trim_id[13]     east   M4     85.500
head_e_trim_id[12:10]  east   M6     85.392 to 85.136
head_e_trim_id[9]      east   M4     85.116
head_e_trim_id[8:7]    east   M6     85.008 to 84.880
head_e_trim_id[6]      east   M4     84.828
head_e_trim_id[5:4]    east   M6     84.752 to 84.624
head_e_trim_id[3]      east   M4     84.588
head_e_trim_id[2:1]    east   M6     84.496 to 84.368
head_e_trim_id[0]      east   M4     84.300
head_e_trim[6:5]       east   M6     84.240 to 84.112
head_e_trim[4]         east   M4     84.060
head_e_trim[3:2]       east   M6     83.984 to 83.856
head_e_trim[1]         east   M4     83.772
head_e_trim[0]         east   M6     83.728
head_e_tag[97:96]      east   M6     83.600 to 83.472
head_e_tag[95:92]      east   M4     83.340 to 82.524
head_e_tag[91:90]      east   M6     82.448 to 82.320
head_e_tag[89]         east   M4     82.236
head_e_tag[88]         east   M6     82.192
head_e_tag[87]         east   M4     82.140
head_e_tag[86:84]      east   M6     82.064 to 81.808
head_e_tag[83]         east   M4     81.708
head_e_tag[82:80]      east   M6     81.680 to 81.424
head_e_tag[79]         east   M4     81.420
head_e_tag[78:77]      east   M6     81.296 to 81.168
head_e_tag[76]         east   M4     81.084
head_e_tag[75:74]      east   M6     81.040 to 80.912
head_e_tag[73]         east   M4     80.892
head_e_tag[72:71]      east   M6     80.784 to 80.656
head_e_tag[70]         east   M4     80.604
head_e_tag[69:67]      east   M6     80.528 to 80.272
head_e_tag[66]         east   M4     80.268
head_e_tag[65]         east   M6     80.144
head_e_tag[64]         east   M4     80.076
head_e_tag[63:62]      east   M6     80.016 to 79.888
head_e_tag[61]         east   M4     79.836
head_e_tag[60:58]      east   M6     79.760 to 79.504
head_e_tag[57]         east   M4     79.452
head_e_tag[56:55]      east   M6     79.376 to 79.248
head_e_tag[54]         east   M4     79.164
head_e_tag[53]         east   M6     79.120
head_e_tag[52]         east   M4     79.020
head_e_tag[51:49]      east   M6     78.992 to 78.736
head_e_tag[48]         east   M4     78.636
head_e_tag[47:45]      east   M6     78.608 to 78.352
head_e_tag[44]         east   M4     78.348
head_e_tag[43]         east   M6     78.224
head_e_tag[42]         east   M4     78.108
head_e_tag[41:40]      east   M6     78.096 to 77.968
head_e_tag[39:37]      east   M4     77.820 to 77.292
head_e_tag[36:35]      east   M6     77.072 to 76.944
head_e_tag[34]         east   M4     76.860
head_e_tag[33]         east   M6     76.816
head_e_tag[32]         east   M4     76.764
head_e_tag[31:30]      east   M6     76.688 to 76.560
head_e_tag[29]         east   M4     76.476
head_e_tag[28:25]      east   M6     76.432 to 76.048
head_e_tag[24]         east   M4     76.044
head_e_tag[23:22]      east   M6     75.920 to 75.792
head_e_tag[21]         east   M4     75.756
head_e_tag[20]         east   M6     75.664
head_e_tag[19]         east   M4     75.660
head_e_tag[18:16]      east   M6     75.536 to 75.280
head_e_tag[15]         east   M4     75.228
head_e_tag[14:13]      east   M6     75.152 to 75.024
head_e_tag[12]         east   M4     74.940
head_e_tag[11:9]       east   M6     74.896 to 74.640
head_e_tag[8]          east   M4     74.604
head_e_tag[7]          east   M6     74.512
head_e_tag[6]          east   M4     74.412
head_e_tag[5:3]        east   M6     74.384 to 74.128
head_e_tag[2]          east   M4     74.124
head_e_tag[1:0]        east   M6     74.000 to 73.872
head_e_svc[111]        east   M4     73.788
head_e_svc[110:109]    east   M6     73.744 to 73.616
head_e_svc[108]        east   M4     73.500
head_e_svc[107:106]    east   M6     73.488 to 73.360
head_e_svc[105]        east   M4     73.356
head_e_svc[104:102]    east   M6     73.232 to 72.976
head_e_svc[101]        east   M4     72.972
head_e_svc[100:99]     east   M6     72.848 to 72.720
head_e_svc[98]         east   M4     72.684
head_e_svc[97]         east   M6     72.592
head_e_svc[96:93]      east   M4     72.540 to 71.628
head_e_svc[92:91]      east   M6     71.568 to 71.440
head_e_svc[90]         east   M4     71.340
head_e_svc[89:88]      east   M6     71.312 to 71.184
head_e_svc[87]         east   M4     71.100
head_e_svc[86:85]      east   M6     71.056 to 70.928
head_e_svc[84]         east   M4     70.812
head_e_svc[83:80]      east   M6     70.800 to 70.416
head_e_svc[79]         east   M4     70.380
head_e_svc[78]         east   M6     70.288
head_e_svc[77]         east   M4     70.284
head_e_svc[76:75]      east   M6     70.160 to 70.032
head_e_svc[74]         east   M4     69.996
head_e_svc[73:71]      east   M6     69.904 to 69.648
head_e_svc[70]         east   M4     69.564
head_e_svc[69:68]      east   M6     69.520 to 69.392
head_e_svc[67]         east   M4     69.276
head_e_svc[66]         east   M6     69.264
head_e_svc[65]         east   M4     69.180
head_e_svc[64:61]      east   M6     69.136 to 68.752
head_e_svc[60]         east   M4     68.748
head_e_svc[59:58]      east   M6     68.624 to 68.496
head_e_svc[57]         east   M4     68.460
head_e_svc[56:55]      east   M6     68.368 to 68.240
head_e_svc[54]         east   M4     68.124
head_e_svc[53:52]      east   M6     68.112 to 67.984
head_e_svc[51]         east   M4     67.932
head_e_svc[50:49]      east   M6     67.856 to 67.728
head_e_svc[48]         east   M4     67.644
head_e_svc[47:45]      east   M6     67.600 to 67.344
head_e_svc[44]         east   M4     67.308
head_e_svc[43]         east   M6     67.216
head_e_svc[42:39]      east   M4     67.020 to 66.204
head_e_svc[38:37]      east   M6     66.192 to 66.064
head_e_svc[36]         east   M4     66.060
head_e_svc[35:33]      east   M6     65.936 to 65.680
head_e_svc[32]         east   M4     65.676
head_e_svc[31:30]      east   M6     65.552 to 65.424
head_e_svc[29]         east   M4     65.388
head_e_svc[28:26]      east   M6     65.296 to 65.040
head_e_svc[25]         east   M4     64.956
head_e_svc[24]         east   M6     64.912
head_e_svc[23]         east   M4     64.860
head_e_svc[22:21]      east   M6     64.784 to 64.656
head_e_svc[20]         east   M4     64.620
head_e_svc[19:16]      east   M6     64.528 to 64.144
head_e_svc[15]         east   M4     64.140
head_e_svc[14]         east   M6     64.016
head_e_svc[13]         east   M4     63.900
head_e_svc[12]         east   M6     63.888
head_e_svc[11]         east   M4     63.804
head_e_svc[10:7]       east   M6     63.760 to 63.376
head_e_svc[6]          east   M4     63.324
head_e_svc[5:4]        east   M6     63.248 to 63.120
head_e_svc[3]          east   M4     63.084
head_e_svc[2:1]        east   M6     62.992 to 62.864
head_e_svc[0]          east   M4     62.796
head_e_set[48:47]      east   M6     62.736 to 62.608
head_e_set[46]         east   M4     62.556
head_e_set[45:44]      east   M6     62.480 to 62.352
head_e_set[43]         east   M4     62.268
head_e_set[42:41]      east   M6     62.224 to 62.096
head_e_set[40]         east   M4     61.980
head_e_set[39:38]      east   M6     61.968 to 61.840
head_e_set[37:34]      east   M4     61.644 to 60.828
head_e_set[33:31]      east   M6     60.816 to 60.560
head_e_set[30]         east   M4     60.540
head_e_set[29]         east   M6     60.432
head_e_set[28]         east   M4     60.396
head_e_set[27:25]      east   M6     60.304 to 60.048
head_e_set[24]         east   M4     60.012
head_e_set[23:22]      east   M6     59.920 to 59.792
head_e_set[21]         east   M4     59.724
head_e_set[20:18]      east   M6     59.664 to 59.408
head_e_set[17]         east   M4     59.292
head_e_set[16]         east   M6     59.280
head_e_set[15]         east   M4     59.196
head_e_set[14:13]      east   M6     59.152 to 59.024
head_e_set[12]         east   M4     58.908
head_e_set[11:8]       east   M6     58.896 to 58.512
head_e_set[7]          east   M4     58.476
head_e_set[6]          east   M6     58.384
head_e_set[5]          east   M4     58.380
head_e_set[4]          east   M6     58.256
head_e_set[3]          east   M4     58.140
head_e_set[2:0]        east   M6     58.128 to 57.872
head_e_kind[6]         east   M6     57.744
head_e_kind[5]         east   M4     57.660
head_e_kind[4:3]       east   M6     57.616 to 57.488
head_e_kind[2]         east   M4     57.420
head_e_kind[1]         east   M6     57.360
head_e_kind[0]         east   M4     57.324
head_e_id[41:38]       east   M6     57.232 to 56.848
head_e_id[37]          east   M4     56.844
head_e_id[36]          east   M6     56.720
head_e_id[35]          east   M4     56.604
head_e_id[34:33]       east   M6     56.592 to 56.464
head_e_id[32:29]       east   M4     56.316 to 55.500
head_e_id[28:26]       east   M6     55.440 to 55.184
head_e_id[25]          east   M4     55.164
head_e_id[24]          east   M6     55.056
head_e_id[23]          east   M4     54.972
head_e_id[22:21]       east   M6     54.928 to 54.800
head_e_id[20]          east   M4     54.684
head_e_id[19:17]       east   M6     54.672 to 54.416
head_e_id[16]          east   M4     54.348
head_e_id[15:14]       east   M6     54.288 to 54.160
head_e_id[13]          east   M4     54.060
head_e_id[12]          east   M6     54.032
head_e_id[11]          east   M4     53.916
head_e_id[10:8]        east   M6     53.904 to 53.648
head_e_id[7]           east   M4     53.532
head_e_id[6:4]         east   M6     53.520 to 53.264
head_e_id[3]           east   M4     53.244
head_e_id[2:0]         east   M6     53.136 to 52.880
head_e_flags[55]       east   M4     52.812
head_e_flags[54]       east   M6     52.752
head_e_flags[53]       east   M4     52.716
take_e_id[5:4]         east   M6     52.624 to 52.496
head_e_flags[52]       east   M4     52.428
take_e_id[3:1]         east   M6     52.368 to 52.112
head_e_flags[51]       east   M4     51.996
take_e_id[0]           east   M6     51.984
head_e_flags[50]       east   M4     51.900
take_e_bank[6:5]       east   M6     51.856 to 51.728
head_e_flags[49]       east   M4     51.660
take_e_bank[4:1]       east   M6     51.600 to 51.216
head_e_flags[48]       east   M4     51.180
take_e_bank[0]         east   M6     51.088
head_e_flags[47:44]    east   M4     50.940 to 50.124
ret_e_way[2:1]         east   M6     50.064 to 49.936
head_e_flags[43]       east   M4     49.836
ret_e_way[0]           east   M6     49.808
ret_e_tag[13]          east   M6     49.680
head_e_flags[42]       east   M4     49.596
ret_e_tag[12:11]       east   M6     49.552 to 49.424
head_e_flags[41]       east   M4     49.308
ret_e_tag[10:8]        east   M6     49.296 to 49.040
head_e_flags[40]       east   M4     49.020
ret_e_tag[7:6]         east   M6     48.912 to 48.784
head_e_flags[39]       east   M4     48.684
ret_e_tag[5:4]         east   M6     48.656 to 48.528
head_e_flags[38]       east   M4     48.492
ret_e_tag[3:2]         east   M6     48.400 to 48.272
head_e_flags[37]       east   M4     48.204
ret_e_tag[1:0]         east   M6     48.144 to 48.016
ret_e_set[6]           east   M6     47.888
head_e_flags[36]       east   M4     47.868
ret_e_set[5:4]         east   M6     47.760 to 47.632
head_e_flags[35]       east   M4     47.580
ret_e_set[3]           east   M6     47.504
head_e_flags[34]       east   M4     47.436
ret_e_set[2:0]         east   M6     47.376 to 47.120
head_e_flags[33]       east   M4     47.052
ret_e_op               east   M6     46.992
ret_e_bank[6]          east   M6     46.864
head_e_flags[32]       east   M4     46.764
ret_e_bank[5:2]        east   M6     46.736 to 46.352
head_e_flags[31:30]    east   M4     46.332 to 46.236
ret_e_bank[1:0]        east   M6     46.224 to 46.096
evt_e_tag[13]          east   M6     45.968
head_e_flags[29]       east   M4     45.948
evt_e_tag[12:10]       east   M6     45.840 to 45.584
head_e_flags[28:25]    east   M4     45.516 to 44.700
evt_e_tag[9:8]         east   M6     44.688 to 44.560
head_e_flags[24]       east   M4     44.460
evt_e_tag[7]           east   M6     44.432
head_e_flags[23]       east   M4     44.364
evt_e_tag[6:3]         east   M6     44.304 to 43.920
head_e_flags[22]       east   M4     43.884
evt_e_tag[2:1]         east   M6     43.792 to 43.664
head_e_flags[21]       east   M4     43.644
evt_e_tag[0]           east   M6     43.536
evt_e_svc[15]          east   M6     43.408
head_e_flags[20]       east   M4     43.356
evt_e_svc[14:13]       east   M6     43.280 to 43.152
head_e_flags[19]       east   M4     43.116
evt_e_svc[12:11]       east   M6     43.024 to 42.896
head_e_flags[18]       east   M4     42.828
evt_e_svc[10:9]        east   M6     42.768 to 42.640
head_e_flags[17]       east   M4     42.540
evt_e_svc[8:6]         east   M6     42.512 to 42.256
head_e_flags[16]       east   M4     42.204
evt_e_svc[5]           east   M6     42.128
head_e_flags[15]       east   M4     42.012
evt_e_svc[4:2]         east   M6     42.000 to 41.744
head_e_flags[14]       east   M4     41.724
evt_e_svc[1:0]         east   M6     41.616 to 41.488
head_e_flags[13]       east   M4     41.388
evt_e_set[6:4]         east   M6     41.360 to 41.104
head_e_flags[12]       east   M4     41.100
evt_e_set[3]           east   M6     40.976
head_e_flags[11]       east   M4     40.956
evt_e_set[2:0]         east   M6     40.848 to 40.592
head_e_flags[10]       east   M4     40.572
evt_e_flags[7:6]       east   M6     40.464 to 40.336
head_e_flags[9]        east   M4     40.284
evt_e_flags[5]         east   M6     40.208
head_e_flags[8:6]      east   M4     39.852 to 39.468
evt_e_flags[4:3]       east   M6     39.184 to 39.056
head_e_flags[5]        east   M4     39.036
evt_e_flags[2:1]       east   M6     38.928 to 38.800
head_e_flags[4:3]      east   M4     38.796 to 38.700
evt_e_flags[0]         east   M6     38.672
evt_e_bank[6:4]        east   M6     38.544 to 38.288
head_e_flags[2]        east   M4     38.220
evt_e_bank[3:2]        east   M6     38.160 to 38.032
head_e_flags[1]        east   M4     37.980
evt_e_bank[1]          east   M6     37.904
head_e_flags[0]        east   M4     37.884
evt_e_bank[0]          east   M6     37.776
=====================  =====  =====  ================
