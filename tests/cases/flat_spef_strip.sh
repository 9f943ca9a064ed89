#!/usr/bin/env bash
set -euo pipefail

mkdir -p "$1"
cat > "$1/top.spef" <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "cpe"
*DATE "0"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "26Q2"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 lane_in
*2 lane_link
*3 lane_out
*4 u_bank0
*5 u_bank1
*6 source_reg
*7 sink_reg

*PORTS

*D_NET *1 0.0008
*CONN
*I *6:QN O
*I *5:head_e_tag[4] I
*CAP
1 *6:QN 0.0002
2 *1:1 0.0004
3 *5:head_e_tag[4] 0.0002
*RES
1 *6:QN *1:1 12
2 *1:1 *5:head_e_tag[4] 12
*END

*D_NET *2 0.00175
*CONN
*I *5:head_w_tag[18] O
*I *4:head_e_tag[4] I
*CAP
1 *5:head_w_tag[18] 0.0004
2 *2:1 0.001
3 *4:head_e_tag[4] 0.00035
4 *2:1 *1:1 0.00002
*RES
1 *5:head_w_tag[18] *2:1 4
2 *2:1 *4:head_e_tag[4] 4
*END

*D_NET *3 0.0009
*CONN
*I *4:head_w_tag[18] O
*I *7:D I
*CAP
1 *4:head_w_tag[18] 0.0003
2 *3:1 0.0004
3 *7:D 0.0002
*RES
1 *4:head_w_tag[18] *3:1 6
2 *3:1 *7:D 6
*END
EOF

cat > "$1/partition.spef" <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "cpe_bank"
*DATE "0"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "26Q2"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 head_e_tag_4_feedthrough
*2 head_w_tag_18_feedthrough
*3 feedthrough_head_w_tag_18

*PORTS
head_e_tag[4] I
head_w_tag[18] O

*D_NET *2 0.0164639
*CONN
*P head_w_tag[18] O
*I *3:Y O
*CAP
1 head_w_tag[18] 0.00038
2 *3:Y 0.0008
3 *2:1 0.0152839
*RES
1 *3:Y *2:1 800
2 *2:1 head_w_tag[18] 800
*END

*D_NET *1 0.0004
*CONN
*P head_e_tag[4] I
*I *3:A I
*CAP
1 head_e_tag[4] 0.0001
2 *3:A 0.0003
*RES
1 head_e_tag[4] *3:A 20
*END
EOF
