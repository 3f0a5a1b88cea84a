# Cells of the final revision whose nets all lose their wires before the detailed route of each ECO round
# (flow/eco.tcl, flow/eco_fix.tcl), one a line, with the reason. A cell goes here when it stopped the router with
# DRT-1231 (pin without an access point) on a net that the round had not touched.
u_csr.g_dest\[1\].g_ipv6\[1\].ipv6\[21\]$_DFF_P_  D on net6199, untouched; base revision, first round at commit e4a8e0f
u_segmenter.current_va\[14\]$_DFF_P_  SI on _005884_, untouched; base revision, first round at commit e1b5b68
u_path_select.sent_next_2\[5\]\[11\]$_DFF_P_  SE, untouched; first round at commit 02da4d9 and second round at commit 20b2977
