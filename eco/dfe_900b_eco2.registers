# registers whose next state ECO 2 changes, and its new registers

# every group flag is raised alone in the quiet phase
# Some of them differ only in structure in the random patterns, because a stage of the
# walking one seldom meets a group without a difference, but the patch ORs a stage into
# every flag.
u_lockstep.group_q[0]
u_lockstep.group_q[1]
u_lockstep.group_q[2]
u_lockstep.group_q[3]
u_lockstep.group_q[4]
u_lockstep.group_q[5]
u_lockstep.group_q[6]
u_lockstep.group_q[7]
u_lockstep.group_q[8]
u_lockstep.group_q[9]
u_lockstep.group_q[10]
u_lockstep.group_q[11]
u_lockstep.group_q[12]
u_lockstep.group_q[13]
u_lockstep.group_q[14]
u_lockstep.group_q[15]
u_lockstep.group_q[16]
u_lockstep.group_q[17]
u_lockstep.group_q[18]
u_lockstep.group_q[19]
u_lockstep.group_q[20]
u_lockstep.group_q[21]
u_lockstep.group_q[22]
u_lockstep.group_q[23]
u_lockstep.group_q[24]
u_lockstep.group_q[25]
u_lockstep.group_q[26]
u_lockstep.group_q[27]
u_lockstep.group_q[28]
u_lockstep.group_q[29]
u_lockstep.group_q[30]
u_lockstep.group_q[31]
u_lockstep.group_q[32]
u_lockstep.group_q[33]
u_lockstep.group_q[34]
u_lockstep.group_q[35]
u_lockstep.group_q[36]
u_lockstep.group_q[37]
u_lockstep.group_q[38]
u_lockstep.group_q[39]
u_lockstep.group_q[40]
u_lockstep.group_q[41]
u_lockstep.group_q[42]
u_lockstep.group_q[43]
u_lockstep.group_q[44]
u_lockstep.group_q[45]
u_lockstep.group_q[46]
u_lockstep.group_q[47]
u_lockstep.group_q[48]
u_lockstep.group_q[49]
u_lockstep.group_q[50]
u_lockstep.group_q[51]
u_lockstep.group_q[52]
u_lockstep.group_q[53]
u_lockstep.group_q[54]
u_lockstep.group_q[55]
u_lockstep.group_q[56]
u_lockstep.group_q[57]
u_lockstep.group_q[58]
u_lockstep.group_q[59]
u_lockstep.group_q[60]
u_lockstep.group_q[61]
u_lockstep.group_q[62]
u_lockstep.group_q[63]

# and each parity flag
u_lockstep.parity_group_q[0]
u_lockstep.parity_group_q[1]
u_lockstep.parity_group_q[2]
u_lockstep.parity_group_q[3]

# window registers held on stepped lines, with the insert flags
u_lockstep.insert_mid_q[0]
u_lockstep.insert_mid_q[1]
u_lockstep.line_mid_q[0]
u_lockstep.line_mid_q[1]
u_lockstep.line_mid_q[2]
u_lockstep.line_mid_q[3]
u_lockstep.line_mid_q[4]
u_lockstep.line_mid_q[5]
u_lockstep.line_mid_q[6]
u_lockstep.line_mid_q[7]
u_lockstep.line_mid_q[8]
u_lockstep.line_mid_q[9]
u_lockstep.line_mid_q[10]
u_lockstep.line_mid_q[11]
u_lockstep.line_mid_q[12]
u_lockstep.line_mid_q[13]

# the fail register takes the quiet phase's checks
u_lockstep.pat_fail_q

# the quiet phase's step counter and flag check
u_lockstep.quiet_active_q
u_lockstep.quiet_step_q[0]
u_lockstep.quiet_step_q[1]
u_lockstep.quiet_step_q[2]
u_lockstep.quiet_step_q[3]
u_lockstep.quiet_step_q[4]
u_lockstep.quiet_step_q[5]
u_lockstep.quiet_step_q[6]
u_lockstep.quiet_step_q[7]
u_lockstep.quiet_step_q[8]
u_lockstep.quiet_flag_check_q

# the count's copy that the line registers are checked against
u_lockstep.quiet_line_q[0]
u_lockstep.quiet_line_q[1]
u_lockstep.quiet_line_q[2]
u_lockstep.quiet_line_q[3]
u_lockstep.quiet_line_q[4]
u_lockstep.quiet_line_q[5]
u_lockstep.quiet_line_q[6]

# the walking one through the flags and the polarity flips
u_lockstep.quiet_token_q[0]
u_lockstep.quiet_token_q[1]
u_lockstep.quiet_token_q[2]
u_lockstep.quiet_token_q[3]
u_lockstep.quiet_token_q[4]
u_lockstep.quiet_token_q[5]
u_lockstep.quiet_token_q[6]
u_lockstep.quiet_token_q[7]
u_lockstep.quiet_token_q[8]
u_lockstep.quiet_token_q[9]
u_lockstep.quiet_token_q[10]
u_lockstep.quiet_token_q[11]
u_lockstep.quiet_token_q[12]
u_lockstep.quiet_token_q[13]
u_lockstep.quiet_token_q[14]
u_lockstep.quiet_token_q[15]
u_lockstep.quiet_token_q[16]
u_lockstep.quiet_token_q[17]
u_lockstep.quiet_token_q[18]
u_lockstep.quiet_token_q[19]
u_lockstep.quiet_token_q[20]
u_lockstep.quiet_token_q[21]
u_lockstep.quiet_token_q[22]
u_lockstep.quiet_token_q[23]
u_lockstep.quiet_token_q[24]
u_lockstep.quiet_token_q[25]
u_lockstep.quiet_token_q[26]
u_lockstep.quiet_token_q[27]
u_lockstep.quiet_token_q[28]
u_lockstep.quiet_token_q[29]
u_lockstep.quiet_token_q[30]
u_lockstep.quiet_token_q[31]
u_lockstep.quiet_token_q[32]
u_lockstep.quiet_token_q[33]
u_lockstep.quiet_token_q[34]
u_lockstep.quiet_token_q[35]
u_lockstep.quiet_token_q[36]
u_lockstep.quiet_token_q[37]
u_lockstep.quiet_token_q[38]
u_lockstep.quiet_token_q[39]
u_lockstep.quiet_token_q[40]
u_lockstep.quiet_token_q[41]
u_lockstep.quiet_token_q[42]
u_lockstep.quiet_token_q[43]
u_lockstep.quiet_token_q[44]
u_lockstep.quiet_token_q[45]
u_lockstep.quiet_token_q[46]
u_lockstep.quiet_token_q[47]
u_lockstep.quiet_token_q[48]
u_lockstep.quiet_token_q[49]
u_lockstep.quiet_token_q[50]
u_lockstep.quiet_token_q[51]
u_lockstep.quiet_token_q[52]
u_lockstep.quiet_token_q[53]
u_lockstep.quiet_token_q[54]
u_lockstep.quiet_token_q[55]
u_lockstep.quiet_token_q[56]
u_lockstep.quiet_token_q[57]
u_lockstep.quiet_token_q[58]
u_lockstep.quiet_token_q[59]
u_lockstep.quiet_token_q[60]
u_lockstep.quiet_token_q[61]
u_lockstep.quiet_token_q[62]
u_lockstep.quiet_token_q[63]
u_lockstep.quiet_token_q[64]
u_lockstep.quiet_token_q[65]
u_lockstep.quiet_token_q[66]
u_lockstep.quiet_token_q[67]
u_lockstep.quiet_token_q[68]
u_lockstep.quiet_token_q[69]
u_lockstep.quiet_token_q[70]
u_lockstep.quiet_token_q[71]

# the self-test counts as run only once its last check has passed
u_lockstep.test_last_check_q
u_lockstep.test_done_q

# the controller's drain waits for the quiet phase, and its result bit 19 reads the run flag
u_mbist_ctrl.empty
u_mbist_ctrl.bist_result[19]

# rebuilt whole from the ECO's synthesis (ECO2_FRESH in the Makefile), so that sign-off's
# proof against that synthesis meets its own structure there
u_axi_write.wr_strobe_check[0]
u_axi_write.wr_strobe_check[7]
