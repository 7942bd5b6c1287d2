# BANK_ENABLE patch on the release 1.2 top, in spare cells
# cell NAME FUNCTION-CELL RTL-SIGNAL PIN=NET ...
#   NET is a net of the base database, a new net (eco_*), or a tree that the
#   plan resolves to its nearest leaf: @clk (ungated clk), @reset (core
#   reset), @scan_en.
# near=NAME places the cell at the spare nearest to cell NAME.
# move INSTANCE/PIN NET: an existing pin taken off its net.
# loads NET NEWNET [except PIN]: every load of NET but the antenna diodes
#   (and PIN) moves to NEWNET.

# address decode
cell addr_high nor2 "access_addr[7:6] == 0" A=access_addr\[7\] B=access_addr\[6\] Y=eco_addr_high
cell addr_middle nor2 "access_addr[5:4] == 0" A=access_addr\[5\] B=access_addr\[4\] Y=eco_addr_middle
cell addr_bits_10_n nand2 "!(access_addr[1] & access_addr[0])" A=access_addr\[1\] B=access_addr\[0\] Y=eco_addr_bits_10_n
cell addr_bit2_n inv "!access_addr[2]" A=access_addr\[2\] Y=eco_addr_bit2_n
cell addr_bits_32_n nand2 "!(access_addr[3] & !access_addr[2])" A=access_addr\[3\] B=eco_addr_bit2_n Y=eco_addr_bits_32_n
cell addr_low nor2 "access_addr[3:0] == 4'hB" A=eco_addr_bits_10_n B=eco_addr_bits_32_n Y=eco_addr_low
cell addr_upper_n nand2 "access_addr[7:4] != 0" A=eco_addr_high B=eco_addr_middle Y=eco_addr_upper_n
cell access_low_n nand2 "!(access_valid & access_addr[3:0] == 4'hB)" A=eco_addr_low B=access_valid Y=eco_access_low_n
cell select nor2 "access_valid && access_addr == REG_BANK_ENABLE" A=eco_access_low_n B=eco_addr_upper_n Y=eco_select
cell select_n inv "!select" A=eco_select Y=eco_select_n
cell write_n inv "!access_write" A=access_write Y=eco_write_n
cell write_bank_enable nor2 "u_regfile.write_bank_enable" A=eco_select_n B=eco_write_n Y=eco_write_bank_enable
cell read_bank_enable nor2 "core_rdata load of BANK_ENABLE" A=eco_select_n B=access_write Y=eco_read_bank_enable

# BANK_ENABLE, held inverted since the spare flops reset to 0
cell wdata_n[0] inv "!access_wdata[0]" A=access_wdata\[0\] Y=eco_wdata_n_0
cell wdata_n[1] inv "!access_wdata[1]" A=access_wdata\[1\] Y=eco_wdata_n_1
cell wdata_n[2] inv "!access_wdata[2]" A=access_wdata\[2\] Y=eco_wdata_n_2
cell wdata_n[3] inv "!access_wdata[3]" A=access_wdata\[3\] Y=eco_wdata_n_3
cell enable_next[0] mux2 "u_regfile.bank_enable[0] next state" A0=eco_enable_n_0 A1=eco_wdata_n_0 S=eco_write_bank_enable X=eco_enable_next_0
cell enable_next[1] mux2 "u_regfile.bank_enable[1] next state" A0=eco_enable_n_1 A1=eco_wdata_n_1 S=eco_write_bank_enable X=eco_enable_next_1
cell enable_next[2] mux2 "u_regfile.bank_enable[2] next state" A0=eco_enable_n_2 A1=eco_wdata_n_2 S=eco_write_bank_enable X=eco_enable_next_2
cell enable_next[3] mux2 "u_regfile.bank_enable[3] next state" A0=eco_enable_n_3 A1=eco_wdata_n_3 S=eco_write_bank_enable X=eco_enable_next_3
cell enable_scan[0] mux2 "scan data of u_regfile.bank_enable[0]" A0=eco_enable_next_0 A1=u_sequencer.shadow_zones\[7\] S=@scan_en X=eco_enable_d_0
cell enable_scan[1] mux2 "scan data of u_regfile.bank_enable[1]" A0=eco_enable_next_1 A1=eco_shadow_enable_n_0 S=@scan_en X=eco_enable_d_1
cell enable_scan[2] mux2 "scan data of u_regfile.bank_enable[2]" A0=eco_enable_next_2 A1=eco_shadow_enable_n_1 S=@scan_en X=eco_enable_d_2
cell enable_scan[3] mux2 "scan data of u_regfile.bank_enable[3]" A0=eco_enable_next_3 A1=eco_shadow_enable_n_2 S=@scan_en X=eco_enable_d_3
cell enable[0] dfrbpq "u_regfile.bank_enable[0], inverted" D=eco_enable_d_0 CLK=@clk RESET_B=@reset Q=eco_enable_n_0
cell enable[1] dfrbpq "u_regfile.bank_enable[1], inverted" D=eco_enable_d_1 CLK=@clk RESET_B=@reset Q=eco_enable_n_1
cell enable[2] dfrbpq "u_regfile.bank_enable[2], inverted" D=eco_enable_d_2 CLK=@clk RESET_B=@reset Q=eco_enable_n_2
cell enable[3] dfrbpq "u_regfile.bank_enable[3], inverted" D=eco_enable_d_3 CLK=@clk RESET_B=@reset Q=eco_enable_n_3

# shadow, which shifts from its own BANK_ENABLE bit in scan
cell shadow_load inv "u_sequencer.shadow_load" A=_01745_ Y=eco_shadow_load
cell shadow_hold nor2 "!shadow_load && !scan_en" A=eco_shadow_load B=@scan_en Y=eco_shadow_hold
cell shadow_next[0] mux2 "u_sequencer.shadow_bank_enable[0] next state" A0=eco_enable_n_0 A1=eco_shadow_enable_n_0 S=eco_shadow_hold X=eco_shadow_d_0
cell shadow_next[1] mux2 "u_sequencer.shadow_bank_enable[1] next state" A0=eco_enable_n_1 A1=eco_shadow_enable_n_1 S=eco_shadow_hold X=eco_shadow_d_1
cell shadow_next[2] mux2 "u_sequencer.shadow_bank_enable[2] next state" A0=eco_enable_n_2 A1=eco_shadow_enable_n_2 S=eco_shadow_hold X=eco_shadow_d_2
cell shadow_next[3] mux2 "u_sequencer.shadow_bank_enable[3] next state" A0=eco_enable_n_3 A1=eco_shadow_enable_n_3 S=eco_shadow_hold X=eco_shadow_d_3
cell shadow[0] dfrbpq "u_sequencer.shadow_bank_enable[0], inverted" D=eco_shadow_d_0 CLK=@clk RESET_B=@reset Q=eco_shadow_enable_n_0
cell shadow[1] dfrbpq "u_sequencer.shadow_bank_enable[1], inverted" D=eco_shadow_d_1 CLK=@clk RESET_B=@reset Q=eco_shadow_enable_n_1
cell shadow[2] dfrbpq "u_sequencer.shadow_bank_enable[2], inverted" D=eco_shadow_d_2 CLK=@clk RESET_B=@reset Q=eco_shadow_enable_n_2
cell shadow[3] dfrbpq "u_sequencer.shadow_bank_enable[3], inverted" D=eco_shadow_d_3 CLK=@clk RESET_B=@reset Q=eco_shadow_enable_n_3
move u_host_bridge.access_wdata\[1\]$_DFFE_PP_/SCD eco_shadow_enable_n_3

# read data
cell enable_read[0] inv "u_regfile.bank_enable[0]" A=eco_enable_n_0 Y=eco_enable_0
cell enable_read[1] inv "u_regfile.bank_enable[1]" A=eco_enable_n_1 Y=eco_enable_1
cell enable_read[2] inv "u_regfile.bank_enable[2]" A=eco_enable_n_2 Y=eco_enable_2
cell enable_read[3] inv "u_regfile.bank_enable[3]" A=eco_enable_n_3 Y=eco_enable_3
cell read_data_n[0] a21oi "!(u_host_bridge.core_rdata[0] next state)" A1=eco_read_bank_enable A2=eco_enable_0 B1=_00992_ Y=eco_read_data_n_0
cell read_data_n[1] a21oi "!(u_host_bridge.core_rdata[1] next state)" A1=eco_read_bank_enable A2=eco_enable_1 B1=_00991_ Y=eco_read_data_n_1
cell read_data_n[2] a21oi "!(u_host_bridge.core_rdata[2] next state)" A1=eco_read_bank_enable A2=eco_enable_2 B1=_00990_ Y=eco_read_data_n_2
cell read_data_n[3] a21oi "!(u_host_bridge.core_rdata[3] next state)" A1=eco_read_bank_enable A2=eco_enable_3 B1=_00989_ Y=eco_read_data_n_3
cell read_data[0] inv "u_host_bridge.core_rdata[0] next state" A=eco_read_data_n_0 Y=eco_read_data_0
cell read_data[1] inv "u_host_bridge.core_rdata[1] next state" A=eco_read_data_n_1 Y=eco_read_data_1
cell read_data[2] inv "u_host_bridge.core_rdata[2] next state" A=eco_read_data_n_2 Y=eco_read_data_2
cell read_data[3] inv "u_host_bridge.core_rdata[3] next state" A=eco_read_data_n_3 Y=eco_read_data_3
move u_host_bridge.core_rdata\[0\]$_DFFE_PP_/D eco_read_data_0
move u_host_bridge.core_rdata\[1\]$_DFFE_PP_/D eco_read_data_1
move u_host_bridge.core_rdata\[2\]$_DFFE_PP_/D eco_read_data_2
move u_host_bridge.core_rdata\[3\]$_DFFE_PP_/D eco_read_data_3

# merge valid per bank
cell res_valid_n[0] inv "!res_valid[0]" A=res_valid\[0\] Y=eco_res_valid_n_0
cell res_valid_n[1] inv "!res_valid[1]" A=res_valid\[1\] Y=eco_res_valid_n_1
cell res_valid_n[2] inv "!res_valid[2]" A=res_valid\[2\] Y=eco_res_valid_n_2
cell res_valid_n[3] inv "!res_valid[3]" A=res_valid\[3\] Y=eco_res_valid_n_3
cell res_done_n[0] inv "!res_data[0][RES_DONE]" A=res_data\[58\] Y=eco_res_done_n_0
cell res_done_n[1] inv "!res_data[1][RES_DONE]" A=res_data\[117\] Y=eco_res_done_n_1
cell res_done_n[2] inv "!res_data[2][RES_DONE]" A=res_data\[176\] Y=eco_res_done_n_2
cell res_done_n[3] inv "!res_data[3][RES_DONE]" A=res_data\[235\] Y=eco_res_done_n_3
cell merge_valid[0] a21oi "merge_valid[0]" A1=eco_shadow_enable_n_0 A2=eco_res_done_n_0 B1=eco_res_valid_n_0 Y=eco_merge_valid_0
cell merge_valid[1] a21oi "merge_valid[1]" A1=eco_shadow_enable_n_1 A2=eco_res_done_n_1 B1=eco_res_valid_n_1 Y=eco_merge_valid_1
cell merge_valid[2] a21oi "merge_valid[2]" A1=eco_shadow_enable_n_2 A2=eco_res_done_n_2 B1=eco_res_valid_n_2 Y=eco_merge_valid_2
cell merge_valid[3] a21oi "merge_valid[3]" A1=eco_shadow_enable_n_3 A2=eco_res_done_n_3 B1=eco_res_valid_n_3 Y=eco_merge_valid_3
loads res_valid\[0\] eco_merge_valid_0
loads res_valid\[1\] eco_merge_valid_1
loads res_valid\[2\] eco_merge_valid_2
loads res_valid\[3\] eco_merge_valid_3

# Load split on the release's thinnest setup path (u_merge.state[2] to
# u_egress.rpt_data[38]): the two fanout buffers of its nand2 drive the
# path's next stage and the off-path gates alike, so a spare buffer takes
# the off-path gates of each.
cell split_3899 buf "net3899 off-path loads" A=net3899 X=eco_split_3899
loads net3899 eco_split_3899 except fanout3904/A
cell split_4083 buf "net4083 off-path loads" A=net4083 X=eco_split_4083
loads net4083 eco_split_4083 except fanout4087/A

# Antenna load: the select_n net reaches write_bank_enable's gate through a
# long Metal4 run that joins its driver only on Metal5 (ratio 211 against
# 200). Both inputs of the spare XOR beside that gate add gate area to the
# run, and its output stays open.
cell select_n_load xor2 "antenna load on select_n" A=eco_select_n B=eco_select_n near=write_bank_enable
