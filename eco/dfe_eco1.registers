# registers whose next state ECO 1 changes, new registers and removed ones

# the self-test's flip ahead of the state delay, all groups but the last
u_lockstep.dynamic_mid_q[0]
u_lockstep.dynamic_mid_q[1]
u_lockstep.dynamic_mid_q[2]
u_lockstep.dynamic_mid_q[3]
u_lockstep.dynamic_mid_q[4]
u_lockstep.dynamic_mid_q[5]
u_lockstep.dynamic_mid_q[6]
u_lockstep.dynamic_mid_q[7]
u_lockstep.dynamic_mid_q[8]
u_lockstep.dynamic_mid_q[9]
u_lockstep.dynamic_mid_q[10]
u_lockstep.dynamic_mid_q[11]
u_lockstep.dynamic_mid_q[12]
u_lockstep.dynamic_mid_q[13]
u_lockstep.dynamic_mid_q[14]
u_lockstep.dynamic_mid_q[15]
u_lockstep.dynamic_mid_q[16]
u_lockstep.dynamic_mid_q[17]
u_lockstep.dynamic_mid_q[18]
u_lockstep.dynamic_mid_q[19]
u_lockstep.dynamic_mid_q[20]
u_lockstep.dynamic_mid_q[21]
u_lockstep.dynamic_mid_q[22]
u_lockstep.dynamic_mid_q[23]
u_lockstep.dynamic_mid_q[24]
u_lockstep.dynamic_mid_q[25]
u_lockstep.dynamic_mid_q[26]
u_lockstep.dynamic_mid_q[27]
u_lockstep.dynamic_mid_q[28]
u_lockstep.dynamic_mid_q[29]
u_lockstep.dynamic_mid_q[30]
u_lockstep.dynamic_mid_q[31]
u_lockstep.dynamic_mid_q[32]
u_lockstep.dynamic_mid_q[33]
u_lockstep.dynamic_mid_q[34]
u_lockstep.dynamic_mid_q[35]
u_lockstep.dynamic_mid_q[36]
u_lockstep.dynamic_mid_q[37]
u_lockstep.dynamic_mid_q[38]
u_lockstep.dynamic_mid_q[39]
u_lockstep.dynamic_mid_q[40]
u_lockstep.dynamic_mid_q[41]
u_lockstep.dynamic_mid_q[42]
u_lockstep.dynamic_mid_q[43]
u_lockstep.dynamic_mid_q[44]
u_lockstep.dynamic_mid_q[45]
u_lockstep.dynamic_mid_q[46]
u_lockstep.dynamic_mid_q[47]
u_lockstep.dynamic_mid_q[48]
u_lockstep.dynamic_mid_q[49]
u_lockstep.dynamic_mid_q[50]
u_lockstep.dynamic_mid_q[51]
u_lockstep.dynamic_mid_q[52]
u_lockstep.dynamic_mid_q[53]
u_lockstep.dynamic_mid_q[54]
u_lockstep.dynamic_mid_q[55]
u_lockstep.dynamic_mid_q[56]
u_lockstep.dynamic_mid_q[57]
u_lockstep.dynamic_mid_q[58]
u_lockstep.dynamic_mid_q[59]
u_lockstep.dynamic_mid_q[60]
u_lockstep.dynamic_mid_q[61]
u_lockstep.dynamic_mid_q[62]
u_lockstep.dynamic_mid_q[63]
u_lockstep.dynamic_mid_q[64]
u_lockstep.dynamic_mid_q[65]
u_lockstep.dynamic_mid_q[66]
u_lockstep.dynamic_mid_q[67]
u_lockstep.dynamic_mid_q[68]
u_lockstep.dynamic_mid_q[69]
u_lockstep.dynamic_mid_q[70]
u_lockstep.dynamic_mid_q[71]
u_lockstep.dynamic_mid_q[72]
u_lockstep.dynamic_mid_q[73]
u_lockstep.dynamic_mid_q[74]
u_lockstep.dynamic_mid_q[75]
u_lockstep.dynamic_mid_q[76]
u_lockstep.dynamic_mid_q[77]
u_lockstep.dynamic_mid_q[78]
u_lockstep.dynamic_mid_q[79]
u_lockstep.dynamic_mid_q[80]
u_lockstep.dynamic_mid_q[81]
u_lockstep.dynamic_mid_q[82]
u_lockstep.dynamic_mid_q[83]
u_lockstep.dynamic_mid_q[84]
u_lockstep.dynamic_mid_q[85]
u_lockstep.dynamic_mid_q[86]
u_lockstep.dynamic_mid_q[87]
u_lockstep.dynamic_mid_q[88]
u_lockstep.dynamic_mid_q[89]
u_lockstep.dynamic_mid_q[90]
u_lockstep.dynamic_mid_q[91]
u_lockstep.dynamic_mid_q[92]
u_lockstep.dynamic_mid_q[93]
u_lockstep.dynamic_mid_q[94]
u_lockstep.dynamic_mid_q[95]
u_lockstep.dynamic_mid_q[96]
u_lockstep.dynamic_mid_q[97]
u_lockstep.dynamic_mid_q[98]
u_lockstep.dynamic_mid_q[99]
u_lockstep.dynamic_mid_q[100]
u_lockstep.dynamic_mid_q[101]
u_lockstep.dynamic_mid_q[102]
u_lockstep.dynamic_mid_q[103]
u_lockstep.dynamic_mid_q[104]
u_lockstep.dynamic_mid_q[105]
u_lockstep.dynamic_mid_q[106]
u_lockstep.dynamic_mid_q[107]
u_lockstep.dynamic_mid_q[108]
u_lockstep.dynamic_mid_q[109]
u_lockstep.dynamic_mid_q[110]
u_lockstep.dynamic_mid_q[111]
u_lockstep.dynamic_mid_q[112]
u_lockstep.dynamic_mid_q[113]
u_lockstep.dynamic_mid_q[114]
u_lockstep.dynamic_mid_q[115]
u_lockstep.dynamic_mid_q[116]
u_lockstep.dynamic_mid_q[117]
u_lockstep.dynamic_mid_q[118]
u_lockstep.dynamic_mid_q[119]
u_lockstep.dynamic_mid_q[120]
u_lockstep.dynamic_mid_q[121]
u_lockstep.dynamic_mid_q[122]
u_lockstep.dynamic_mid_q[123]
u_lockstep.dynamic_mid_q[124]
u_lockstep.dynamic_mid_q[125]
u_lockstep.dynamic_mid_q[126]
u_lockstep.dynamic_mid_q[127]
u_lockstep.dynamic_mid_q[128]
u_lockstep.dynamic_mid_q[129]
u_lockstep.dynamic_mid_q[130]
u_lockstep.dynamic_mid_q[131]
u_lockstep.dynamic_mid_q[132]
u_lockstep.dynamic_mid_q[133]
u_lockstep.dynamic_mid_q[134]
u_lockstep.dynamic_mid_q[135]
u_lockstep.dynamic_mid_q[136]
u_lockstep.dynamic_mid_q[137]
u_lockstep.dynamic_mid_q[138]
u_lockstep.dynamic_mid_q[139]
u_lockstep.dynamic_mid_q[140]
u_lockstep.dynamic_mid_q[141]
u_lockstep.dynamic_mid_q[142]
u_lockstep.dynamic_mid_q[143]
u_lockstep.dynamic_mid_q[144]
u_lockstep.dynamic_mid_q[145]
u_lockstep.dynamic_mid_q[146]
u_lockstep.dynamic_mid_q[147]
u_lockstep.dynamic_mid_q[148]
u_lockstep.dynamic_mid_q[149]
u_lockstep.dynamic_mid_q[150]
u_lockstep.dynamic_mid_q[151]
u_lockstep.dynamic_mid_q[152]
u_lockstep.dynamic_mid_q[153]
u_lockstep.dynamic_mid_q[154]
u_lockstep.dynamic_mid_q[155]
u_lockstep.dynamic_mid_q[156]
u_lockstep.dynamic_mid_q[157]
u_lockstep.dynamic_mid_q[158]
u_lockstep.dynamic_mid_q[159]
u_lockstep.dynamic_mid_q[160]
u_lockstep.dynamic_mid_q[161]
u_lockstep.dynamic_mid_q[162]
u_lockstep.dynamic_mid_q[163]
u_lockstep.dynamic_mid_q[164]
u_lockstep.dynamic_mid_q[165]
u_lockstep.dynamic_mid_q[166]
u_lockstep.dynamic_mid_q[167]
u_lockstep.dynamic_mid_q[168]
u_lockstep.dynamic_mid_q[169]
u_lockstep.dynamic_mid_q[170]
u_lockstep.dynamic_mid_q[171]
u_lockstep.dynamic_mid_q[172]
u_lockstep.dynamic_mid_q[173]
u_lockstep.dynamic_mid_q[174]
u_lockstep.dynamic_mid_q[175]
u_lockstep.dynamic_mid_q[176]
u_lockstep.dynamic_mid_q[177]
u_lockstep.dynamic_mid_q[178]
u_lockstep.dynamic_mid_q[179]

# the delay line: flip at the first stage, undone ahead of the second
u_lockstep.delay_mid_q[0]
u_lockstep.delay_mid_q[1]
u_lockstep.delay_mid_q[2]
u_lockstep.delay_mid_q[3]
u_lockstep.delay_mid_q[4]
u_lockstep.delay_mid_q[5]
u_lockstep.delay_mid_q[6]
u_lockstep.delay_mid_q[7]
u_lockstep.delay_mid_q[8]
u_lockstep.delay_mid_q[9]
u_lockstep.delay_mid_q[10]
u_lockstep.delay_mid_q[11]
u_lockstep.delay_mid_q[12]
u_lockstep.delay_mid_q[13]
u_lockstep.delay_mid_q[14]
u_lockstep.delay_mid_q[15]
u_lockstep.delay_mid_q[16]
u_lockstep.delay_mid_q[17]
u_lockstep.delay_mid_q[18]
u_lockstep.delay_mid_q[19]
u_lockstep.delay_mid_q[20]
u_lockstep.delay_mid_q[21]
u_lockstep.delay_mid_q[22]
u_lockstep.delay_mid_q[23]
u_lockstep.delay_mid_q[24]
u_lockstep.delay_mid_q[25]
u_lockstep.delay_mid_q[26]
u_lockstep.delay_mid_q[27]
u_lockstep.delay_mid_q[28]
u_lockstep.delay_mid_q[29]
u_lockstep.delay_mid_q[30]
u_lockstep.delay_mid_q[31]
u_lockstep.delay_mid_q[32]
u_lockstep.delay_mid_q[33]
u_lockstep.delay_mid_q[34]
u_lockstep.delay_mid_q[35]
u_lockstep.delay_mid_q[36]
u_lockstep.delay_mid_q[37]
u_lockstep.delay_mid_q[38]
u_lockstep.delay_mid_q[39]
u_lockstep.delay_mid_q[40]
u_lockstep.delay_mid_q[41]
u_lockstep.delay_mid_q[42]
u_lockstep.delay_mid_q[43]
u_lockstep.delay_mid_q[44]
u_lockstep.delay_mid_q[45]
u_lockstep.delay_mid_q[46]
u_lockstep.delay_mid_q[47]
u_lockstep.delay_mid_q[48]
u_lockstep.delay_mid_q[49]
u_lockstep.delay_mid_q[50]
u_lockstep.delay_mid_q[51]
u_lockstep.delay_mid_q[52]
u_lockstep.delay_mid_q[53]
u_lockstep.delay_mid_q[54]
u_lockstep.delay_mid_q[55]
u_lockstep.delay_mid_q[56]
u_lockstep.delay_mid_q[57]
u_lockstep.delay_mid_q[58]
u_lockstep.delay_mid_q[59]
u_lockstep.delay_mid_q[60]
u_lockstep.delay_mid_q[61]
u_lockstep.delay_mid_q[62]
u_lockstep.delay_mid_q[63]
u_lockstep.delay_mid_q[64]
u_lockstep.delay_mid_q[65]
u_lockstep.delay_mid_q[66]
u_lockstep.delay_mid_q[67]
u_lockstep.delay_mid_q[68]
u_lockstep.delay_mid_q[69]
u_lockstep.delay_mid_q[70]
u_lockstep.delay_mid_q[71]
u_lockstep.delay_mid_q[72]
u_lockstep.delay_mid_q[73]
u_lockstep.delay_mid_q[74]
u_lockstep.delay_mid_q[75]
u_lockstep.delay_mid_q[76]
u_lockstep.delay_mid_q[77]
u_lockstep.delay_mid_q[78]
u_lockstep.delay_mid_q[79]
u_lockstep.delay_mid_q[80]
u_lockstep.delay_mid_q[81]
u_lockstep.delay_mid_q[82]
u_lockstep.delay_mid_q[83]
u_lockstep.delay_mid_q[84]
u_lockstep.delay_mid_q[85]
u_lockstep.delay_mid_q[86]
u_lockstep.delay_mid_q[87]
u_lockstep.delay_mid_q[88]
u_lockstep.delay_mid_q[89]
u_lockstep.delay_mid_q[90]
u_lockstep.delay_mid_q[91]
u_lockstep.delay_mid_q[92]
u_lockstep.delay_mid_q[93]
u_lockstep.delay_mid_q[94]
u_lockstep.delay_mid_q[95]
u_lockstep.delay_mid_q[96]
u_lockstep.delay_mid_q[97]
u_lockstep.delay_mid_q[98]
u_lockstep.delay_mid_q[99]
u_lockstep.delay_mid_q[100]
u_lockstep.delay_mid_q[101]
u_lockstep.delay_mid_q[102]
u_lockstep.delay_mid_q[103]
u_lockstep.delay_mid_q[104]
u_lockstep.delay_mid_q[105]
u_lockstep.delay_mid_q[106]
u_lockstep.delay_mid_q[107]
u_lockstep.delay_mid_q[108]
u_lockstep.delay_mid_q[109]
u_lockstep.delay_mid_q[110]
u_lockstep.delay_mid_q[111]
u_lockstep.delay_mid_q[112]
u_lockstep.delay_mid_q[113]
u_lockstep.delay_out_q[0]
u_lockstep.delay_out_q[1]
u_lockstep.delay_out_q[2]
u_lockstep.delay_out_q[3]
u_lockstep.delay_out_q[4]
u_lockstep.delay_out_q[5]
u_lockstep.delay_out_q[6]
u_lockstep.delay_out_q[7]
u_lockstep.delay_out_q[8]
u_lockstep.delay_out_q[9]
u_lockstep.delay_out_q[10]
u_lockstep.delay_out_q[11]
u_lockstep.delay_out_q[12]
u_lockstep.delay_out_q[13]
u_lockstep.delay_out_q[14]
u_lockstep.delay_out_q[15]
u_lockstep.delay_out_q[16]
u_lockstep.delay_out_q[17]
u_lockstep.delay_out_q[18]
u_lockstep.delay_out_q[19]
u_lockstep.delay_out_q[20]
u_lockstep.delay_out_q[21]
u_lockstep.delay_out_q[22]
u_lockstep.delay_out_q[23]
u_lockstep.delay_out_q[24]
u_lockstep.delay_out_q[25]
u_lockstep.delay_out_q[26]
u_lockstep.delay_out_q[27]
u_lockstep.delay_out_q[28]
u_lockstep.delay_out_q[29]
u_lockstep.delay_out_q[30]
u_lockstep.delay_out_q[31]
u_lockstep.delay_out_q[32]
u_lockstep.delay_out_q[33]
u_lockstep.delay_out_q[34]
u_lockstep.delay_out_q[35]
u_lockstep.delay_out_q[36]
u_lockstep.delay_out_q[37]
u_lockstep.delay_out_q[38]
u_lockstep.delay_out_q[39]
u_lockstep.delay_out_q[40]
u_lockstep.delay_out_q[41]
u_lockstep.delay_out_q[42]
u_lockstep.delay_out_q[43]
u_lockstep.delay_out_q[44]
u_lockstep.delay_out_q[45]
u_lockstep.delay_out_q[46]
u_lockstep.delay_out_q[47]
u_lockstep.delay_out_q[48]
u_lockstep.delay_out_q[49]
u_lockstep.delay_out_q[50]
u_lockstep.delay_out_q[51]
u_lockstep.delay_out_q[52]
u_lockstep.delay_out_q[53]
u_lockstep.delay_out_q[54]
u_lockstep.delay_out_q[55]
u_lockstep.delay_out_q[56]
u_lockstep.delay_out_q[57]
u_lockstep.delay_out_q[58]
u_lockstep.delay_out_q[59]
u_lockstep.delay_out_q[60]
u_lockstep.delay_out_q[61]
u_lockstep.delay_out_q[62]
u_lockstep.delay_out_q[63]
u_lockstep.delay_out_q[64]
u_lockstep.delay_out_q[65]
u_lockstep.delay_out_q[66]
u_lockstep.delay_out_q[67]
u_lockstep.delay_out_q[68]
u_lockstep.delay_out_q[69]
u_lockstep.delay_out_q[70]
u_lockstep.delay_out_q[71]
u_lockstep.delay_out_q[72]
u_lockstep.delay_out_q[73]
u_lockstep.delay_out_q[74]
u_lockstep.delay_out_q[75]
u_lockstep.delay_out_q[76]
u_lockstep.delay_out_q[77]
u_lockstep.delay_out_q[78]
u_lockstep.delay_out_q[79]
u_lockstep.delay_out_q[80]
u_lockstep.delay_out_q[81]
u_lockstep.delay_out_q[82]
u_lockstep.delay_out_q[83]
u_lockstep.delay_out_q[84]
u_lockstep.delay_out_q[85]
u_lockstep.delay_out_q[86]
u_lockstep.delay_out_q[87]
u_lockstep.delay_out_q[88]
u_lockstep.delay_out_q[89]
u_lockstep.delay_out_q[90]
u_lockstep.delay_out_q[91]
u_lockstep.delay_out_q[92]
u_lockstep.delay_out_q[93]
u_lockstep.delay_out_q[94]
u_lockstep.delay_out_q[95]
u_lockstep.delay_out_q[96]
u_lockstep.delay_out_q[97]
u_lockstep.delay_out_q[98]
u_lockstep.delay_out_q[99]
u_lockstep.delay_out_q[100]
u_lockstep.delay_out_q[101]
u_lockstep.delay_out_q[102]
u_lockstep.delay_out_q[103]
u_lockstep.delay_out_q[104]
u_lockstep.delay_out_q[105]
u_lockstep.delay_out_q[106]
u_lockstep.delay_out_q[107]
u_lockstep.delay_out_q[108]
u_lockstep.delay_out_q[109]
u_lockstep.delay_out_q[110]
u_lockstep.delay_out_q[111]
u_lockstep.delay_out_q[112]
u_lockstep.delay_out_q[113]

# the flipped groups lose their injection at the compare
u_lockstep.group_q[0]
u_lockstep.group_q[1]
u_lockstep.group_q[2]
u_lockstep.group_q[3]
u_lockstep.group_q[4]
u_lockstep.group_q[5]

# the delay line's parity, its stages and flags
u_lockstep.parity_mid_q[0]
u_lockstep.parity_mid_q[1]
u_lockstep.parity_mid_q[2]
u_lockstep.parity_mid_q[3]
u_lockstep.parity_out_q[0]
u_lockstep.parity_out_q[1]
u_lockstep.parity_out_q[2]
u_lockstep.parity_out_q[3]
u_lockstep.parity_group_q[0]
u_lockstep.parity_group_q[1]
u_lockstep.parity_group_q[2]
u_lockstep.parity_group_q[3]

# the second walking register and the late check
u_lockstep.test_late_q[0]
u_lockstep.test_late_q[1]
u_lockstep.test_late_q[2]
u_lockstep.test_late_q[3]
u_lockstep.test_late_q[4]
u_lockstep.test_late_q[5]
u_lockstep.test_late_q[6]
u_lockstep.test_late_q[7]
u_lockstep.test_late_q[8]
u_lockstep.test_late_q[9]
u_lockstep.test_late_q[10]
u_lockstep.test_late_q[11]
u_lockstep.test_late_q[12]
u_lockstep.test_late_q[13]
u_lockstep.test_late_q[14]
u_lockstep.test_late_q[15]
u_lockstep.test_late_q[16]
u_lockstep.test_late_q[17]
u_lockstep.test_late_q[18]
u_lockstep.test_late_q[19]
u_lockstep.test_late_q[20]
u_lockstep.test_late_q[21]
u_lockstep.test_late_q[22]
u_lockstep.test_late_q[23]
u_lockstep.test_late_q[24]
u_lockstep.test_late_q[25]
u_lockstep.test_late_q[26]
u_lockstep.test_late_q[27]
u_lockstep.test_late_q[28]
u_lockstep.test_late_q[29]
u_lockstep.test_late_q[30]
u_lockstep.test_late_q[31]
u_lockstep.test_late_check_q

# the alarm takes the parity flags too
u_lockstep.fault_q

# one fail register in place of three, and the result bit it feeds
u_lockstep.pat_fail_q
u_lockstep.test_fail_q
u_lockstep.env_fail_q
u_lockstep.compare_test_q
u_mbist_ctrl.bist_result[19]
