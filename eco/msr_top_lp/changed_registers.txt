# Registers whose next state the fixes of release 1.5 change: the valid bit of each candidate entry (FR-1)
# and the merge's chosen index (FR-2). The ECO's netlist must differ from release 1.3's at these alone.
u_cand_mgr.g_slicer[0].valid_q[0]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[1]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[2]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[3]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[4]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[5]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[6]$_DFFE_PP0P_
u_cand_mgr.g_slicer[0].valid_q[7]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[0]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[1]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[2]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[3]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[4]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[5]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[6]$_DFFE_PP0P_
u_cand_mgr.g_slicer[1].valid_q[7]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[0]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[1]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[2]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[3]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[4]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[5]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[6]$_DFFE_PP0P_
u_cand_mgr.g_slicer[2].valid_q[7]$_DFFE_PP0P_
u_merge_out.action_index[0]$_DFFE_PP0P_
