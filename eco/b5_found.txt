# What the rules of the B stepping's changes found on the A layout in run b5, as make b-route writes it
# to build/flow/b/found.txt. Generated; make eco-search compares its search of A with the lines below.
hook u_elim.step_enable _058987_/Y
hook u_elim.unpivoted_syndrome_zero _093509_/Y
complement u_elim.unpivoted_syndrome_zero _011762_
spare spare_30_5_AND2x2 drives u_elim.step_enable
connect _058987_/Y u_elim.step_enable u_elim.step_request
connect spare_30_5_AND2x2/A spare_30_tie u_elim.step_request
connect spare_30_5_AND2x2/B spare_30_tie _011762_
connect spare_30_5_AND2x2/Y - u_elim.step_enable
route _011762_ spare_30_tie u_elim.step_enable u_elim.step_request
hook u_assemble.fallback_used _061512_/Y
hook u_regs.status_reserved_bit u_regs.u_status_reserved_tie/L
register u_assemble.slot_release u_assemble.slot_release$_SDFF_PP0_
register u_assemble.release_flag u_assemble.release_flag$_DFFE_PP_
register u_core_reset_sync.q u_core_reset_sync.q$_DFF_P_
register u_regs.access_wdata[2] u_regs.access_wdata\[2\]$_DFFE_PP_
register u_regs.frame_err u_regs.frame_err$_DFF_P_
register u_regs.refused u_regs.refused$_DFF_P_
shared net10867 _051741_ _051737_
complement _051737_ _051740_
spare spare_22_11_SDFHx1 on clock clknet_leaf_130_clk
spare spare_115_2_NOR2xp33 drives u_assemble.flagged_release
spare spare_19_5_AND2x2 drives u_assemble.flagged_fallback_delivered
spare spare_10_4_NOR2xp33 drives u_regs.fallback_flagged_clear_source
spare spare_10_2_BUFx2 drives u_regs.fallback_flagged_clear
spare spare_22_4_NOR2xp33 drives u_regs.fallback_flagged_hold
copy _011404_ net5623
spare spare_22_10_AO22x1 drives u_regs.fallback_flagged_next
spare spare_22_1_INVx1 drives u_regs.status_reserved_bit
connect spare_115_2_NOR2xp33/A spare_115_tie _011447_
connect spare_115_2_NOR2xp33/B spare_115_tie _011451_
connect spare_115_2_NOR2xp33/Y - u_assemble.flagged_release
connect spare_19_5_AND2x2/A spare_19_tie u_assemble.flagged_release
connect spare_19_5_AND2x2/B spare_19_tie u_assemble.fallback_used
connect spare_19_5_AND2x2/Y - u_assemble.flagged_fallback_delivered
connect spare_10_4_NOR2xp33/A spare_10_tie _051740_
connect spare_10_4_NOR2xp33/B spare_10_tie _001218_
connect spare_10_4_NOR2xp33/Y - u_regs.fallback_flagged_clear_source
connect spare_10_2_BUFx2/A spare_10_tie u_regs.fallback_flagged_clear_source
connect spare_10_2_BUFx2/Y - u_regs.fallback_flagged_clear
connect spare_22_4_NOR2xp33/A spare_22_tie spare_22_11_SDFHx1_scan_qn
connect spare_22_4_NOR2xp33/B spare_22_tie u_regs.fallback_flagged_clear
connect spare_22_4_NOR2xp33/Y - u_regs.fallback_flagged_hold
connect spare_22_10_AO22x1/A1 spare_22_tie net5623
connect spare_22_10_AO22x1/A2 spare_22_tie u_assemble.flagged_fallback_delivered
connect spare_22_10_AO22x1/B1 spare_22_tie net5623
connect spare_22_10_AO22x1/B2 spare_22_tie u_regs.fallback_flagged_hold
connect spare_22_10_AO22x1/Y - u_regs.fallback_flagged_next
connect spare_22_11_SDFHx1/D spare_22_tie u_regs.fallback_flagged_next
connect u_regs.u_status_reserved_tie/L u_regs.status_reserved_bit u_regs.status_reserved_tie
connect spare_22_1_INVx1/A spare_22_tie spare_22_11_SDFHx1_scan_qn
connect spare_22_1_INVx1/Y - u_regs.status_reserved_bit
route _001218_ _011447_ _011451_ _051740_ net5623 spare_10_tie spare_115_tie spare_19_tie spare_22_11_SDFHx1_scan_qn spare_22_tie u_assemble.fallback_used u_assemble.flagged_fallback_delivered u_assemble.flagged_release u_regs.fallback_flagged_clear u_regs.fallback_flagged_clear_source u_regs.fallback_flagged_hold u_regs.fallback_flagged_next u_regs.status_reserved_bit
register u_regs.rdata_core[8] u_regs.rdata_core\[8\]$_DFFE_PP_
register u_regs.access_addr[0] u_regs.access_addr\[0\]$_DFFE_PP_
register u_regs.access_addr[1] u_regs.access_addr\[1\]$_DFFE_PP_
register u_regs.access_addr[2] u_regs.access_addr\[2\]$_DFFE_PP_
register u_regs.access_addr[3] u_regs.access_addr\[3\]$_DFFE_PP_
register u_regs.access_addr[5] u_regs.access_addr\[5\]$_DFFE_PP_
register u_regs.access_addr[6] u_regs.access_addr\[6\]$_DFFE_PP_
register u_regs.access_addr[7] u_regs.access_addr\[7\]$_DFFE_PP_
register u_regs.access_addr[8] u_regs.access_addr\[8\]$_DFFE_PP_
register u_regs.access_addr[9] u_regs.access_addr\[9\]$_DFFE_PP_
register u_regs.access_addr[10] u_regs.access_addr\[10\]$_DFFE_PP_
register u_regs.access_addr[11] u_regs.access_addr\[11\]$_DFFE_PP_
register u_regs.access_addr[12] u_regs.access_addr\[12\]$_DFFE_PP_
register u_regs.access_addr[13] u_regs.access_addr\[13\]$_DFFE_PP_
register u_regs.access_addr[14] u_regs.access_addr\[14\]$_DFFE_PP_
register u_regs.access_addr[15] u_regs.access_addr\[15\]$_DFFE_PP_
register u_regs.mem_req_x u_regs.mem_req_x$_DFFE_PP_
register u_regs.mem_req_z u_regs.mem_req_z$_DFFE_PP_
register u_regs.corr_req u_regs.corr_req$_DFFE_PP_
register u_regs.rdata_core[0] u_regs.rdata_core\[0\]$_DFFE_PP_
register u_regs.rdata_core[9] u_regs.rdata_core\[9\]$_DFFE_PP_
register u_regs.rdata_core[11] u_regs.rdata_core\[11\]$_DFFE_PP_
register u_regs.rdata_core[18] u_regs.rdata_core\[18\]$_DFFE_PP_
register u_regs.rdata_core[19] u_regs.rdata_core\[19\]$_DFFE_PP_
register u_regs.rdata_core[20] u_regs.rdata_core\[20\]$_DFFE_PP_
register u_regs.rdata_core[22] u_regs.rdata_core\[22\]$_DFFE_PP_
register u_regs.rdata_core[23] u_regs.rdata_core\[23\]$_DFFE_PP_
register u_regs.rdata_core[28] u_regs.rdata_core\[28\]$_DFFE_PP_
register u_regs.rdata_core[29] u_regs.rdata_core\[29\]$_DFFE_PP_
register u_regs.rdata_core[31] u_regs.rdata_core\[31\]$_DFFE_PP_
decode the register window with no lane or correction request: _019361_
decode access_addr[3:0] zero: _019755_
register u_regs.decode_cycle u_regs.decode_cycle$_DFF_P_
register u_regs.u_request_sync.q u_regs.u_request_sync.q$_DFF_P_
decode a live access: _019059_
tap the register window with no lane request: _019361_
tap access_addr[3:0] zero: _019755_
register u_regs.access_addr[4] u_regs.access_addr\[4\]$_DFFE_PP_
tap access_addr[4] low: _001036_
tap a live access: _019059_
register u_core_reset_sync.q u_core_reset_sync.q$_DFF_P_
tap the core reset, inverted: net9007
spare spare_11_5_AND2x2 drives u_regs.block_id_address_low
spare spare_108_5_AND2x2 drives u_regs.block_id_address
spare spare_10_5_AND2x2 drives u_regs.block_id_load
spare spare_11_10_AO22x1 drives u_regs.block_id_rdata_next_8
connect spare_11_5_AND2x2/A spare_11_tie _019361_
connect spare_11_5_AND2x2/B spare_11_tie _019755_
connect spare_11_5_AND2x2/Y - u_regs.block_id_address_low
connect spare_108_5_AND2x2/A spare_108_tie u_regs.block_id_address_low
connect spare_108_5_AND2x2/B spare_108_tie _001036_
connect spare_108_5_AND2x2/Y - u_regs.block_id_address
connect spare_10_5_AND2x2/A spare_10_tie _019059_
connect spare_10_5_AND2x2/B spare_10_tie net9007
connect spare_10_5_AND2x2/Y - u_regs.block_id_load
connect spare_11_10_AO22x1/A1 spare_11_tie u_regs.block_id_address
connect spare_11_10_AO22x1/A2 spare_11_tie u_regs.block_id_load
connect spare_11_10_AO22x1/B1 spare_11_tie _019748_
connect spare_11_10_AO22x1/B2 spare_11_tie _019748_
connect spare_11_10_AO22x1/Y - u_regs.block_id_rdata_next_8
connect u_regs.rdata_core\[8\]$_DFFE_PP_/D _019748_ u_regs.block_id_rdata_next_8
route _001036_ _019059_ _019361_ _019748_ _019755_ net9007 spare_108_tie spare_10_tie spare_11_tie u_regs.block_id_address u_regs.block_id_address_low u_regs.block_id_load u_regs.block_id_rdata_next_8
