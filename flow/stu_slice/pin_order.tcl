# written by flow/pin_order.py from the port list; edit the script, not this file

set south_pins {
  hdr_data[255]
  hdr_data[254]
  hdr_data[253]
  hdr_data[252]
  hdr_data[251]
  hdr_data[250]
  hdr_data[249]
  hdr_data[248]
  copy_data[255]
  copy_data[254]
  copy_data[253]
  copy_data[252]
  copy_data[251]
  copy_data[250]
  copy_data[249]
  copy_data[248]
  pass_data[255]
  pass_data[254]
  pass_data[253]
  pass_data[252]
  pass_data[251]
  pass_data[250]
  pass_data[249]
  pass_data[248]
  hdr_data[247]
  hdr_data[246]
  hdr_data[245]
  hdr_data[244]
  hdr_data[243]
  hdr_data[242]
  hdr_data[241]
  hdr_data[240]
  copy_data[247]
  copy_data[246]
  copy_data[245]
  copy_data[244]
  copy_data[243]
  copy_data[242]
  copy_data[241]
  copy_data[240]
  pass_data[247]
  pass_data[246]
  pass_data[245]
  pass_data[244]
  pass_data[243]
  pass_data[242]
  pass_data[241]
  pass_data[240]
  hdr_data[239]
  hdr_data[238]
  hdr_data[237]
  hdr_data[236]
  hdr_data[235]
  hdr_data[234]
  hdr_data[233]
  hdr_data[232]
  copy_data[239]
  copy_data[238]
  copy_data[237]
  copy_data[236]
  copy_data[235]
  copy_data[234]
  copy_data[233]
  copy_data[232]
  pass_data[239]
  pass_data[238]
  pass_data[237]
  pass_data[236]
  pass_data[235]
  pass_data[234]
  pass_data[233]
  pass_data[232]
  hdr_data[231]
  hdr_data[230]
  hdr_data[229]
  hdr_data[228]
  hdr_data[227]
  hdr_data[226]
  hdr_data[225]
  hdr_data[224]
  copy_data[231]
  copy_data[230]
  copy_data[229]
  copy_data[228]
  copy_data[227]
  copy_data[226]
  copy_data[225]
  copy_data[224]
  pass_data[231]
  pass_data[230]
  pass_data[229]
  pass_data[228]
  pass_data[227]
  pass_data[226]
  pass_data[225]
  pass_data[224]
  hdr_data[223]
  hdr_data[222]
  hdr_data[221]
  hdr_data[220]
  hdr_data[219]
  hdr_data[218]
  hdr_data[217]
  hdr_data[216]
  copy_data[223]
  copy_data[222]
  copy_data[221]
  copy_data[220]
  copy_data[219]
  copy_data[218]
  copy_data[217]
  copy_data[216]
  pass_data[223]
  pass_data[222]
  pass_data[221]
  pass_data[220]
  pass_data[219]
  pass_data[218]
  pass_data[217]
  pass_data[216]
  hdr_data[215]
  hdr_data[214]
  hdr_data[213]
  hdr_data[212]
  hdr_data[211]
  hdr_data[210]
  hdr_data[209]
  hdr_data[208]
  copy_data[215]
  copy_data[214]
  copy_data[213]
  copy_data[212]
  copy_data[211]
  copy_data[210]
  copy_data[209]
  copy_data[208]
  pass_data[215]
  pass_data[214]
  pass_data[213]
  pass_data[212]
  pass_data[211]
  pass_data[210]
  pass_data[209]
  pass_data[208]
  hdr_data[207]
  hdr_data[206]
  hdr_data[205]
  hdr_data[204]
  hdr_data[203]
  hdr_data[202]
  hdr_data[201]
  hdr_data[200]
  copy_data[207]
  copy_data[206]
  copy_data[205]
  copy_data[204]
  copy_data[203]
  copy_data[202]
  copy_data[201]
  copy_data[200]
  pass_data[207]
  pass_data[206]
  pass_data[205]
  pass_data[204]
  pass_data[203]
  pass_data[202]
  pass_data[201]
  pass_data[200]
  hdr_data[199]
  hdr_data[198]
  hdr_data[197]
  hdr_data[196]
  hdr_data[195]
  hdr_data[194]
  hdr_data[193]
  hdr_data[192]
  copy_data[199]
  copy_data[198]
  copy_data[197]
  copy_data[196]
  copy_data[195]
  copy_data[194]
  copy_data[193]
  copy_data[192]
  pass_data[199]
  pass_data[198]
  pass_data[197]
  pass_data[196]
  pass_data[195]
  pass_data[194]
  pass_data[193]
  pass_data[192]
  hdr_data[191]
  hdr_data[190]
  hdr_data[189]
  hdr_data[188]
  hdr_data[187]
  hdr_data[186]
  hdr_data[185]
  hdr_data[184]
  copy_data[191]
  copy_data[190]
  copy_data[189]
  copy_data[188]
  copy_data[187]
  copy_data[186]
  copy_data[185]
  copy_data[184]
  pass_data[191]
  pass_data[190]
  pass_data[189]
  pass_data[188]
  pass_data[187]
  pass_data[186]
  pass_data[185]
  pass_data[184]
  hdr_data[183]
  hdr_data[182]
  hdr_data[181]
  hdr_data[180]
  hdr_data[179]
  hdr_data[178]
  hdr_data[177]
  hdr_data[176]
  copy_data[183]
  copy_data[182]
  copy_data[181]
  copy_data[180]
  copy_data[179]
  copy_data[178]
  copy_data[177]
  copy_data[176]
  pass_data[183]
  pass_data[182]
  pass_data[181]
  pass_data[180]
  pass_data[179]
  pass_data[178]
  pass_data[177]
  pass_data[176]
  hdr_data[175]
  hdr_data[174]
  hdr_data[173]
  hdr_data[172]
  hdr_data[171]
  hdr_data[170]
  hdr_data[169]
  hdr_data[168]
  copy_data[175]
  copy_data[174]
  copy_data[173]
  copy_data[172]
  copy_data[171]
  copy_data[170]
  copy_data[169]
  copy_data[168]
  pass_data[175]
  pass_data[174]
  pass_data[173]
  pass_data[172]
  pass_data[171]
  pass_data[170]
  pass_data[169]
  pass_data[168]
  hdr_data[167]
  hdr_data[166]
  hdr_data[165]
  hdr_data[164]
  hdr_data[163]
  hdr_data[162]
  hdr_data[161]
  hdr_data[160]
  copy_data[167]
  copy_data[166]
  copy_data[165]
  copy_data[164]
  copy_data[163]
  copy_data[162]
  copy_data[161]
  copy_data[160]
  pass_data[167]
  pass_data[166]
  pass_data[165]
  pass_data[164]
  pass_data[163]
  pass_data[162]
  pass_data[161]
  pass_data[160]
  hdr_data[159]
  hdr_data[158]
  hdr_data[157]
  hdr_data[156]
  hdr_data[155]
  hdr_data[154]
  hdr_data[153]
  hdr_data[152]
  copy_data[159]
  copy_data[158]
  copy_data[157]
  copy_data[156]
  copy_data[155]
  copy_data[154]
  copy_data[153]
  copy_data[152]
  pass_data[159]
  pass_data[158]
  pass_data[157]
  pass_data[156]
  pass_data[155]
  pass_data[154]
  pass_data[153]
  pass_data[152]
  hdr_data[151]
  hdr_data[150]
  hdr_data[149]
  hdr_data[148]
  hdr_data[147]
  hdr_data[146]
  hdr_data[145]
  hdr_data[144]
  copy_data[151]
  copy_data[150]
  copy_data[149]
  copy_data[148]
  copy_data[147]
  copy_data[146]
  copy_data[145]
  copy_data[144]
  pass_data[151]
  pass_data[150]
  pass_data[149]
  pass_data[148]
  pass_data[147]
  pass_data[146]
  pass_data[145]
  pass_data[144]
  hdr_data[143]
  hdr_data[142]
  hdr_data[141]
  hdr_data[140]
  hdr_data[139]
  hdr_data[138]
  hdr_data[137]
  hdr_data[136]
  copy_data[143]
  copy_data[142]
  copy_data[141]
  copy_data[140]
  copy_data[139]
  copy_data[138]
  copy_data[137]
  copy_data[136]
  pass_data[143]
  pass_data[142]
  pass_data[141]
  pass_data[140]
  pass_data[139]
  pass_data[138]
  pass_data[137]
  pass_data[136]
  hdr_data[135]
  hdr_data[134]
  hdr_data[133]
  hdr_data[132]
  hdr_data[131]
  hdr_data[130]
  hdr_data[129]
  hdr_data[128]
  copy_data[135]
  copy_data[134]
  copy_data[133]
  copy_data[132]
  copy_data[131]
  copy_data[130]
  copy_data[129]
  copy_data[128]
  pass_data[135]
  pass_data[134]
  pass_data[133]
  pass_data[132]
  pass_data[131]
  pass_data[130]
  pass_data[129]
  pass_data[128]
  hdr_data[127]
  hdr_data[126]
  hdr_data[125]
  hdr_data[124]
  hdr_data[123]
  hdr_data[122]
  hdr_data[121]
  hdr_data[120]
  copy_data[127]
  copy_data[126]
  copy_data[125]
  copy_data[124]
  copy_data[123]
  copy_data[122]
  copy_data[121]
  copy_data[120]
  pass_data[127]
  pass_data[126]
  pass_data[125]
  pass_data[124]
  pass_data[123]
  pass_data[122]
  pass_data[121]
  pass_data[120]
  hdr_data[119]
  hdr_data[118]
  hdr_data[117]
  hdr_data[116]
  hdr_data[115]
  hdr_data[114]
  hdr_data[113]
  hdr_data[112]
  copy_data[119]
  copy_data[118]
  copy_data[117]
  copy_data[116]
  copy_data[115]
  copy_data[114]
  copy_data[113]
  copy_data[112]
  pass_data[119]
  pass_data[118]
  pass_data[117]
  pass_data[116]
  pass_data[115]
  pass_data[114]
  pass_data[113]
  pass_data[112]
  hdr_data[111]
  hdr_data[110]
  hdr_data[109]
  hdr_data[108]
  hdr_data[107]
  hdr_data[106]
  hdr_data[105]
  hdr_data[104]
  copy_data[111]
  copy_data[110]
  copy_data[109]
  copy_data[108]
  copy_data[107]
  copy_data[106]
  copy_data[105]
  copy_data[104]
  pass_data[111]
  pass_data[110]
  pass_data[109]
  pass_data[108]
  pass_data[107]
  pass_data[106]
  pass_data[105]
  pass_data[104]
  hdr_data[103]
  hdr_data[102]
  hdr_data[101]
  hdr_data[100]
  hdr_data[99]
  hdr_data[98]
  hdr_data[97]
  hdr_data[96]
  copy_data[103]
  copy_data[102]
  copy_data[101]
  copy_data[100]
  copy_data[99]
  copy_data[98]
  copy_data[97]
  copy_data[96]
  pass_data[103]
  pass_data[102]
  pass_data[101]
  pass_data[100]
  pass_data[99]
  pass_data[98]
  pass_data[97]
  pass_data[96]
  hdr_data[95]
  hdr_data[94]
  hdr_data[93]
  hdr_data[92]
  hdr_data[91]
  hdr_data[90]
  hdr_data[89]
  hdr_data[88]
  copy_data[95]
  copy_data[94]
  copy_data[93]
  copy_data[92]
  copy_data[91]
  copy_data[90]
  copy_data[89]
  copy_data[88]
  pass_data[95]
  pass_data[94]
  pass_data[93]
  pass_data[92]
  pass_data[91]
  pass_data[90]
  pass_data[89]
  pass_data[88]
  hdr_data[87]
  hdr_data[86]
  hdr_data[85]
  hdr_data[84]
  hdr_data[83]
  hdr_data[82]
  hdr_data[81]
  hdr_data[80]
  copy_data[87]
  copy_data[86]
  copy_data[85]
  copy_data[84]
  copy_data[83]
  copy_data[82]
  copy_data[81]
  copy_data[80]
  pass_data[87]
  pass_data[86]
  pass_data[85]
  pass_data[84]
  pass_data[83]
  pass_data[82]
  pass_data[81]
  pass_data[80]
  hdr_data[79]
  hdr_data[78]
  hdr_data[77]
  hdr_data[76]
  hdr_data[75]
  hdr_data[74]
  hdr_data[73]
  hdr_data[72]
  copy_data[79]
  copy_data[78]
  copy_data[77]
  copy_data[76]
  copy_data[75]
  copy_data[74]
  copy_data[73]
  copy_data[72]
  pass_data[79]
  pass_data[78]
  pass_data[77]
  pass_data[76]
  pass_data[75]
  pass_data[74]
  pass_data[73]
  pass_data[72]
  hdr_data[71]
  hdr_data[70]
  hdr_data[69]
  hdr_data[68]
  hdr_data[67]
  hdr_data[66]
  hdr_data[65]
  hdr_data[64]
  copy_data[71]
  copy_data[70]
  copy_data[69]
  copy_data[68]
  copy_data[67]
  copy_data[66]
  copy_data[65]
  copy_data[64]
  pass_data[71]
  pass_data[70]
  pass_data[69]
  pass_data[68]
  pass_data[67]
  pass_data[66]
  pass_data[65]
  pass_data[64]
  hdr_data[63]
  hdr_data[62]
  hdr_data[61]
  hdr_data[60]
  hdr_data[59]
  hdr_data[58]
  hdr_data[57]
  hdr_data[56]
  copy_data[63]
  copy_data[62]
  copy_data[61]
  copy_data[60]
  copy_data[59]
  copy_data[58]
  copy_data[57]
  copy_data[56]
  pass_data[63]
  pass_data[62]
  pass_data[61]
  pass_data[60]
  pass_data[59]
  pass_data[58]
  pass_data[57]
  pass_data[56]
  hdr_data[55]
  hdr_data[54]
  hdr_data[53]
  hdr_data[52]
  hdr_data[51]
  hdr_data[50]
  hdr_data[49]
  hdr_data[48]
  copy_data[55]
  copy_data[54]
  copy_data[53]
  copy_data[52]
  copy_data[51]
  copy_data[50]
  copy_data[49]
  copy_data[48]
  pass_data[55]
  pass_data[54]
  pass_data[53]
  pass_data[52]
  pass_data[51]
  pass_data[50]
  pass_data[49]
  pass_data[48]
  hdr_data[47]
  hdr_data[46]
  hdr_data[45]
  hdr_data[44]
  hdr_data[43]
  hdr_data[42]
  hdr_data[41]
  hdr_data[40]
  copy_data[47]
  copy_data[46]
  copy_data[45]
  copy_data[44]
  copy_data[43]
  copy_data[42]
  copy_data[41]
  copy_data[40]
  pass_data[47]
  pass_data[46]
  pass_data[45]
  pass_data[44]
  pass_data[43]
  pass_data[42]
  pass_data[41]
  pass_data[40]
  hdr_data[39]
  hdr_data[38]
  hdr_data[37]
  hdr_data[36]
  hdr_data[35]
  hdr_data[34]
  hdr_data[33]
  hdr_data[32]
  copy_data[39]
  copy_data[38]
  copy_data[37]
  copy_data[36]
  copy_data[35]
  copy_data[34]
  copy_data[33]
  copy_data[32]
  pass_data[39]
  pass_data[38]
  pass_data[37]
  pass_data[36]
  pass_data[35]
  pass_data[34]
  pass_data[33]
  pass_data[32]
  hdr_data[31]
  hdr_data[30]
  hdr_data[29]
  hdr_data[28]
  hdr_data[27]
  hdr_data[26]
  hdr_data[25]
  hdr_data[24]
  copy_data[31]
  copy_data[30]
  copy_data[29]
  copy_data[28]
  copy_data[27]
  copy_data[26]
  copy_data[25]
  copy_data[24]
  pass_data[31]
  pass_data[30]
  pass_data[29]
  pass_data[28]
  pass_data[27]
  pass_data[26]
  pass_data[25]
  pass_data[24]
  hdr_data[23]
  hdr_data[22]
  hdr_data[21]
  hdr_data[20]
  hdr_data[19]
  hdr_data[18]
  hdr_data[17]
  hdr_data[16]
  copy_data[23]
  copy_data[22]
  copy_data[21]
  copy_data[20]
  copy_data[19]
  copy_data[18]
  copy_data[17]
  copy_data[16]
  pass_data[23]
  pass_data[22]
  pass_data[21]
  pass_data[20]
  pass_data[19]
  pass_data[18]
  pass_data[17]
  pass_data[16]
  hdr_data[15]
  hdr_data[14]
  hdr_data[13]
  hdr_data[12]
  hdr_data[11]
  hdr_data[10]
  hdr_data[9]
  hdr_data[8]
  copy_data[15]
  copy_data[14]
  copy_data[13]
  copy_data[12]
  copy_data[11]
  copy_data[10]
  copy_data[9]
  copy_data[8]
  pass_data[15]
  pass_data[14]
  pass_data[13]
  pass_data[12]
  pass_data[11]
  pass_data[10]
  pass_data[9]
  pass_data[8]
  hdr_data[7]
  hdr_data[6]
  hdr_data[5]
  hdr_data[4]
  hdr_data[3]
  hdr_data[2]
  hdr_data[1]
  hdr_data[0]
  copy_data[7]
  copy_data[6]
  copy_data[5]
  copy_data[4]
  copy_data[3]
  copy_data[2]
  copy_data[1]
  copy_data[0]
  pass_data[7]
  pass_data[6]
  pass_data[5]
  pass_data[4]
  pass_data[3]
  pass_data[2]
  pass_data[1]
  pass_data[0]
  hdr_valid[0]
  hdr_valid[1]
  hdr_credit[0]
  hdr_credit[1]
  copy_valid
  copy_link
  copy_da_enable
  copy_da_index[7]
  copy_da_index[6]
  copy_da_index[5]
  copy_da_index[4]
  copy_da_index[3]
  copy_da_index[2]
  copy_da_index[1]
  copy_da_index[0]
  copy_credit
  pass_valid
  pass_link
  pass_da_enable
  pass_da_index[7]
  pass_da_index[6]
  pass_da_index[5]
  pass_da_index[4]
  pass_da_index[3]
  pass_da_index[2]
  pass_da_index[1]
  pass_da_index[0]
  pass_credit
  cfg_valid[0]
  cfg_valid[1]
  cfg_write
  cfg_addr[3]
  cfg_addr[2]
  cfg_addr[1]
  cfg_addr[0]
  cfg_wdata[31]
  cfg_wdata[30]
  cfg_wdata[29]
  cfg_wdata[28]
  cfg_wdata[27]
  cfg_wdata[26]
  cfg_wdata[25]
  cfg_wdata[24]
  cfg_wdata[23]
  cfg_wdata[22]
  cfg_wdata[21]
  cfg_wdata[20]
  cfg_wdata[19]
  cfg_wdata[18]
  cfg_wdata[17]
  cfg_wdata[16]
  cfg_wdata[15]
  cfg_wdata[14]
  cfg_wdata[13]
  cfg_wdata[12]
  cfg_wdata[11]
  cfg_wdata[10]
  cfg_wdata[9]
  cfg_wdata[8]
  cfg_wdata[7]
  cfg_wdata[6]
  cfg_wdata[5]
  cfg_wdata[4]
  cfg_wdata[3]
  cfg_wdata[2]
  cfg_wdata[1]
  cfg_wdata[0]
  cfg_ack
  cfg_rdata[31]
  cfg_rdata[30]
  cfg_rdata[29]
  cfg_rdata[28]
  cfg_rdata[27]
  cfg_rdata[26]
  cfg_rdata[25]
  cfg_rdata[24]
  cfg_rdata[23]
  cfg_rdata[22]
  cfg_rdata[21]
  cfg_rdata[20]
  cfg_rdata[19]
  cfg_rdata[18]
  cfg_rdata[17]
  cfg_rdata[16]
  cfg_rdata[15]
  cfg_rdata[14]
  cfg_rdata[13]
  cfg_rdata[12]
  cfg_rdata[11]
  cfg_rdata[10]
  cfg_rdata[9]
  cfg_rdata[8]
  cfg_rdata[7]
  cfg_rdata[6]
  cfg_rdata[5]
  cfg_rdata[4]
  cfg_rdata[3]
  cfg_rdata[2]
  cfg_rdata[1]
  cfg_rdata[0]
}

set north_pins {
  {north_hdr_data[255] hdr_data[255]}
  {north_hdr_data[254] hdr_data[254]}
  {north_hdr_data[253] hdr_data[253]}
  {north_hdr_data[252] hdr_data[252]}
  {north_hdr_data[251] hdr_data[251]}
  {north_hdr_data[250] hdr_data[250]}
  {north_hdr_data[249] hdr_data[249]}
  {north_hdr_data[248] hdr_data[248]}
  {north_copy_data[255] copy_data[255]}
  {north_copy_data[254] copy_data[254]}
  {north_copy_data[253] copy_data[253]}
  {north_copy_data[252] copy_data[252]}
  {north_copy_data[251] copy_data[251]}
  {north_copy_data[250] copy_data[250]}
  {north_copy_data[249] copy_data[249]}
  {north_copy_data[248] copy_data[248]}
  {north_hdr_data[247] hdr_data[247]}
  {north_hdr_data[246] hdr_data[246]}
  {north_hdr_data[245] hdr_data[245]}
  {north_hdr_data[244] hdr_data[244]}
  {north_hdr_data[243] hdr_data[243]}
  {north_hdr_data[242] hdr_data[242]}
  {north_hdr_data[241] hdr_data[241]}
  {north_hdr_data[240] hdr_data[240]}
  {north_copy_data[247] copy_data[247]}
  {north_copy_data[246] copy_data[246]}
  {north_copy_data[245] copy_data[245]}
  {north_copy_data[244] copy_data[244]}
  {north_copy_data[243] copy_data[243]}
  {north_copy_data[242] copy_data[242]}
  {north_copy_data[241] copy_data[241]}
  {north_copy_data[240] copy_data[240]}
  {north_hdr_data[239] hdr_data[239]}
  {north_hdr_data[238] hdr_data[238]}
  {north_hdr_data[237] hdr_data[237]}
  {north_hdr_data[236] hdr_data[236]}
  {north_hdr_data[235] hdr_data[235]}
  {north_hdr_data[234] hdr_data[234]}
  {north_hdr_data[233] hdr_data[233]}
  {north_hdr_data[232] hdr_data[232]}
  {north_copy_data[239] copy_data[239]}
  {north_copy_data[238] copy_data[238]}
  {north_copy_data[237] copy_data[237]}
  {north_copy_data[236] copy_data[236]}
  {north_copy_data[235] copy_data[235]}
  {north_copy_data[234] copy_data[234]}
  {north_copy_data[233] copy_data[233]}
  {north_copy_data[232] copy_data[232]}
  {north_hdr_data[231] hdr_data[231]}
  {north_hdr_data[230] hdr_data[230]}
  {north_hdr_data[229] hdr_data[229]}
  {north_hdr_data[228] hdr_data[228]}
  {north_hdr_data[227] hdr_data[227]}
  {north_hdr_data[226] hdr_data[226]}
  {north_hdr_data[225] hdr_data[225]}
  {north_hdr_data[224] hdr_data[224]}
  {north_copy_data[231] copy_data[231]}
  {north_copy_data[230] copy_data[230]}
  {north_copy_data[229] copy_data[229]}
  {north_copy_data[228] copy_data[228]}
  {north_copy_data[227] copy_data[227]}
  {north_copy_data[226] copy_data[226]}
  {north_copy_data[225] copy_data[225]}
  {north_copy_data[224] copy_data[224]}
  {north_hdr_data[223] hdr_data[223]}
  {north_hdr_data[222] hdr_data[222]}
  {north_hdr_data[221] hdr_data[221]}
  {north_hdr_data[220] hdr_data[220]}
  {north_hdr_data[219] hdr_data[219]}
  {north_hdr_data[218] hdr_data[218]}
  {north_hdr_data[217] hdr_data[217]}
  {north_hdr_data[216] hdr_data[216]}
  {north_copy_data[223] copy_data[223]}
  {north_copy_data[222] copy_data[222]}
  {north_copy_data[221] copy_data[221]}
  {north_copy_data[220] copy_data[220]}
  {north_copy_data[219] copy_data[219]}
  {north_copy_data[218] copy_data[218]}
  {north_copy_data[217] copy_data[217]}
  {north_copy_data[216] copy_data[216]}
  {north_hdr_data[215] hdr_data[215]}
  {north_hdr_data[214] hdr_data[214]}
  {north_hdr_data[213] hdr_data[213]}
  {north_hdr_data[212] hdr_data[212]}
  {north_hdr_data[211] hdr_data[211]}
  {north_hdr_data[210] hdr_data[210]}
  {north_hdr_data[209] hdr_data[209]}
  {north_hdr_data[208] hdr_data[208]}
  {north_copy_data[215] copy_data[215]}
  {north_copy_data[214] copy_data[214]}
  {north_copy_data[213] copy_data[213]}
  {north_copy_data[212] copy_data[212]}
  {north_copy_data[211] copy_data[211]}
  {north_copy_data[210] copy_data[210]}
  {north_copy_data[209] copy_data[209]}
  {north_copy_data[208] copy_data[208]}
  {north_hdr_data[207] hdr_data[207]}
  {north_hdr_data[206] hdr_data[206]}
  {north_hdr_data[205] hdr_data[205]}
  {north_hdr_data[204] hdr_data[204]}
  {north_hdr_data[203] hdr_data[203]}
  {north_hdr_data[202] hdr_data[202]}
  {north_hdr_data[201] hdr_data[201]}
  {north_hdr_data[200] hdr_data[200]}
  {north_copy_data[207] copy_data[207]}
  {north_copy_data[206] copy_data[206]}
  {north_copy_data[205] copy_data[205]}
  {north_copy_data[204] copy_data[204]}
  {north_copy_data[203] copy_data[203]}
  {north_copy_data[202] copy_data[202]}
  {north_copy_data[201] copy_data[201]}
  {north_copy_data[200] copy_data[200]}
  {north_hdr_data[199] hdr_data[199]}
  {north_hdr_data[198] hdr_data[198]}
  {north_hdr_data[197] hdr_data[197]}
  {north_hdr_data[196] hdr_data[196]}
  {north_hdr_data[195] hdr_data[195]}
  {north_hdr_data[194] hdr_data[194]}
  {north_hdr_data[193] hdr_data[193]}
  {north_hdr_data[192] hdr_data[192]}
  {north_copy_data[199] copy_data[199]}
  {north_copy_data[198] copy_data[198]}
  {north_copy_data[197] copy_data[197]}
  {north_copy_data[196] copy_data[196]}
  {north_copy_data[195] copy_data[195]}
  {north_copy_data[194] copy_data[194]}
  {north_copy_data[193] copy_data[193]}
  {north_copy_data[192] copy_data[192]}
  {north_hdr_data[191] hdr_data[191]}
  {north_hdr_data[190] hdr_data[190]}
  {north_hdr_data[189] hdr_data[189]}
  {north_hdr_data[188] hdr_data[188]}
  {north_hdr_data[187] hdr_data[187]}
  {north_hdr_data[186] hdr_data[186]}
  {north_hdr_data[185] hdr_data[185]}
  {north_hdr_data[184] hdr_data[184]}
  {north_copy_data[191] copy_data[191]}
  {north_copy_data[190] copy_data[190]}
  {north_copy_data[189] copy_data[189]}
  {north_copy_data[188] copy_data[188]}
  {north_copy_data[187] copy_data[187]}
  {north_copy_data[186] copy_data[186]}
  {north_copy_data[185] copy_data[185]}
  {north_copy_data[184] copy_data[184]}
  {north_hdr_data[183] hdr_data[183]}
  {north_hdr_data[182] hdr_data[182]}
  {north_hdr_data[181] hdr_data[181]}
  {north_hdr_data[180] hdr_data[180]}
  {north_hdr_data[179] hdr_data[179]}
  {north_hdr_data[178] hdr_data[178]}
  {north_hdr_data[177] hdr_data[177]}
  {north_hdr_data[176] hdr_data[176]}
  {north_copy_data[183] copy_data[183]}
  {north_copy_data[182] copy_data[182]}
  {north_copy_data[181] copy_data[181]}
  {north_copy_data[180] copy_data[180]}
  {north_copy_data[179] copy_data[179]}
  {north_copy_data[178] copy_data[178]}
  {north_copy_data[177] copy_data[177]}
  {north_copy_data[176] copy_data[176]}
  {north_hdr_data[175] hdr_data[175]}
  {north_hdr_data[174] hdr_data[174]}
  {north_hdr_data[173] hdr_data[173]}
  {north_hdr_data[172] hdr_data[172]}
  {north_hdr_data[171] hdr_data[171]}
  {north_hdr_data[170] hdr_data[170]}
  {north_hdr_data[169] hdr_data[169]}
  {north_hdr_data[168] hdr_data[168]}
  {north_copy_data[175] copy_data[175]}
  {north_copy_data[174] copy_data[174]}
  {north_copy_data[173] copy_data[173]}
  {north_copy_data[172] copy_data[172]}
  {north_copy_data[171] copy_data[171]}
  {north_copy_data[170] copy_data[170]}
  {north_copy_data[169] copy_data[169]}
  {north_copy_data[168] copy_data[168]}
  {north_hdr_data[167] hdr_data[167]}
  {north_hdr_data[166] hdr_data[166]}
  {north_hdr_data[165] hdr_data[165]}
  {north_hdr_data[164] hdr_data[164]}
  {north_hdr_data[163] hdr_data[163]}
  {north_hdr_data[162] hdr_data[162]}
  {north_hdr_data[161] hdr_data[161]}
  {north_hdr_data[160] hdr_data[160]}
  {north_copy_data[167] copy_data[167]}
  {north_copy_data[166] copy_data[166]}
  {north_copy_data[165] copy_data[165]}
  {north_copy_data[164] copy_data[164]}
  {north_copy_data[163] copy_data[163]}
  {north_copy_data[162] copy_data[162]}
  {north_copy_data[161] copy_data[161]}
  {north_copy_data[160] copy_data[160]}
  {north_hdr_data[159] hdr_data[159]}
  {north_hdr_data[158] hdr_data[158]}
  {north_hdr_data[157] hdr_data[157]}
  {north_hdr_data[156] hdr_data[156]}
  {north_hdr_data[155] hdr_data[155]}
  {north_hdr_data[154] hdr_data[154]}
  {north_hdr_data[153] hdr_data[153]}
  {north_hdr_data[152] hdr_data[152]}
  {north_copy_data[159] copy_data[159]}
  {north_copy_data[158] copy_data[158]}
  {north_copy_data[157] copy_data[157]}
  {north_copy_data[156] copy_data[156]}
  {north_copy_data[155] copy_data[155]}
  {north_copy_data[154] copy_data[154]}
  {north_copy_data[153] copy_data[153]}
  {north_copy_data[152] copy_data[152]}
  {north_hdr_data[151] hdr_data[151]}
  {north_hdr_data[150] hdr_data[150]}
  {north_hdr_data[149] hdr_data[149]}
  {north_hdr_data[148] hdr_data[148]}
  {north_hdr_data[147] hdr_data[147]}
  {north_hdr_data[146] hdr_data[146]}
  {north_hdr_data[145] hdr_data[145]}
  {north_hdr_data[144] hdr_data[144]}
  {north_copy_data[151] copy_data[151]}
  {north_copy_data[150] copy_data[150]}
  {north_copy_data[149] copy_data[149]}
  {north_copy_data[148] copy_data[148]}
  {north_copy_data[147] copy_data[147]}
  {north_copy_data[146] copy_data[146]}
  {north_copy_data[145] copy_data[145]}
  {north_copy_data[144] copy_data[144]}
  {north_hdr_data[143] hdr_data[143]}
  {north_hdr_data[142] hdr_data[142]}
  {north_hdr_data[141] hdr_data[141]}
  {north_hdr_data[140] hdr_data[140]}
  {north_hdr_data[139] hdr_data[139]}
  {north_hdr_data[138] hdr_data[138]}
  {north_hdr_data[137] hdr_data[137]}
  {north_hdr_data[136] hdr_data[136]}
  {north_copy_data[143] copy_data[143]}
  {north_copy_data[142] copy_data[142]}
  {north_copy_data[141] copy_data[141]}
  {north_copy_data[140] copy_data[140]}
  {north_copy_data[139] copy_data[139]}
  {north_copy_data[138] copy_data[138]}
  {north_copy_data[137] copy_data[137]}
  {north_copy_data[136] copy_data[136]}
  {north_hdr_data[135] hdr_data[135]}
  {north_hdr_data[134] hdr_data[134]}
  {north_hdr_data[133] hdr_data[133]}
  {north_hdr_data[132] hdr_data[132]}
  {north_hdr_data[131] hdr_data[131]}
  {north_hdr_data[130] hdr_data[130]}
  {north_hdr_data[129] hdr_data[129]}
  {north_hdr_data[128] hdr_data[128]}
  {north_copy_data[135] copy_data[135]}
  {north_copy_data[134] copy_data[134]}
  {north_copy_data[133] copy_data[133]}
  {north_copy_data[132] copy_data[132]}
  {north_copy_data[131] copy_data[131]}
  {north_copy_data[130] copy_data[130]}
  {north_copy_data[129] copy_data[129]}
  {north_copy_data[128] copy_data[128]}
  {north_hdr_data[127] hdr_data[127]}
  {north_hdr_data[126] hdr_data[126]}
  {north_hdr_data[125] hdr_data[125]}
  {north_hdr_data[124] hdr_data[124]}
  {north_hdr_data[123] hdr_data[123]}
  {north_hdr_data[122] hdr_data[122]}
  {north_hdr_data[121] hdr_data[121]}
  {north_hdr_data[120] hdr_data[120]}
  {north_copy_data[127] copy_data[127]}
  {north_copy_data[126] copy_data[126]}
  {north_copy_data[125] copy_data[125]}
  {north_copy_data[124] copy_data[124]}
  {north_copy_data[123] copy_data[123]}
  {north_copy_data[122] copy_data[122]}
  {north_copy_data[121] copy_data[121]}
  {north_copy_data[120] copy_data[120]}
  {north_hdr_data[119] hdr_data[119]}
  {north_hdr_data[118] hdr_data[118]}
  {north_hdr_data[117] hdr_data[117]}
  {north_hdr_data[116] hdr_data[116]}
  {north_hdr_data[115] hdr_data[115]}
  {north_hdr_data[114] hdr_data[114]}
  {north_hdr_data[113] hdr_data[113]}
  {north_hdr_data[112] hdr_data[112]}
  {north_copy_data[119] copy_data[119]}
  {north_copy_data[118] copy_data[118]}
  {north_copy_data[117] copy_data[117]}
  {north_copy_data[116] copy_data[116]}
  {north_copy_data[115] copy_data[115]}
  {north_copy_data[114] copy_data[114]}
  {north_copy_data[113] copy_data[113]}
  {north_copy_data[112] copy_data[112]}
  {north_hdr_data[111] hdr_data[111]}
  {north_hdr_data[110] hdr_data[110]}
  {north_hdr_data[109] hdr_data[109]}
  {north_hdr_data[108] hdr_data[108]}
  {north_hdr_data[107] hdr_data[107]}
  {north_hdr_data[106] hdr_data[106]}
  {north_hdr_data[105] hdr_data[105]}
  {north_hdr_data[104] hdr_data[104]}
  {north_copy_data[111] copy_data[111]}
  {north_copy_data[110] copy_data[110]}
  {north_copy_data[109] copy_data[109]}
  {north_copy_data[108] copy_data[108]}
  {north_copy_data[107] copy_data[107]}
  {north_copy_data[106] copy_data[106]}
  {north_copy_data[105] copy_data[105]}
  {north_copy_data[104] copy_data[104]}
  {north_hdr_data[103] hdr_data[103]}
  {north_hdr_data[102] hdr_data[102]}
  {north_hdr_data[101] hdr_data[101]}
  {north_hdr_data[100] hdr_data[100]}
  {north_hdr_data[99] hdr_data[99]}
  {north_hdr_data[98] hdr_data[98]}
  {north_hdr_data[97] hdr_data[97]}
  {north_hdr_data[96] hdr_data[96]}
  {north_copy_data[103] copy_data[103]}
  {north_copy_data[102] copy_data[102]}
  {north_copy_data[101] copy_data[101]}
  {north_copy_data[100] copy_data[100]}
  {north_copy_data[99] copy_data[99]}
  {north_copy_data[98] copy_data[98]}
  {north_copy_data[97] copy_data[97]}
  {north_copy_data[96] copy_data[96]}
  {north_hdr_data[95] hdr_data[95]}
  {north_hdr_data[94] hdr_data[94]}
  {north_hdr_data[93] hdr_data[93]}
  {north_hdr_data[92] hdr_data[92]}
  {north_hdr_data[91] hdr_data[91]}
  {north_hdr_data[90] hdr_data[90]}
  {north_hdr_data[89] hdr_data[89]}
  {north_hdr_data[88] hdr_data[88]}
  {north_copy_data[95] copy_data[95]}
  {north_copy_data[94] copy_data[94]}
  {north_copy_data[93] copy_data[93]}
  {north_copy_data[92] copy_data[92]}
  {north_copy_data[91] copy_data[91]}
  {north_copy_data[90] copy_data[90]}
  {north_copy_data[89] copy_data[89]}
  {north_copy_data[88] copy_data[88]}
  {north_hdr_data[87] hdr_data[87]}
  {north_hdr_data[86] hdr_data[86]}
  {north_hdr_data[85] hdr_data[85]}
  {north_hdr_data[84] hdr_data[84]}
  {north_hdr_data[83] hdr_data[83]}
  {north_hdr_data[82] hdr_data[82]}
  {north_hdr_data[81] hdr_data[81]}
  {north_hdr_data[80] hdr_data[80]}
  {north_copy_data[87] copy_data[87]}
  {north_copy_data[86] copy_data[86]}
  {north_copy_data[85] copy_data[85]}
  {north_copy_data[84] copy_data[84]}
  {north_copy_data[83] copy_data[83]}
  {north_copy_data[82] copy_data[82]}
  {north_copy_data[81] copy_data[81]}
  {north_copy_data[80] copy_data[80]}
  {north_hdr_data[79] hdr_data[79]}
  {north_hdr_data[78] hdr_data[78]}
  {north_hdr_data[77] hdr_data[77]}
  {north_hdr_data[76] hdr_data[76]}
  {north_hdr_data[75] hdr_data[75]}
  {north_hdr_data[74] hdr_data[74]}
  {north_hdr_data[73] hdr_data[73]}
  {north_hdr_data[72] hdr_data[72]}
  {north_copy_data[79] copy_data[79]}
  {north_copy_data[78] copy_data[78]}
  {north_copy_data[77] copy_data[77]}
  {north_copy_data[76] copy_data[76]}
  {north_copy_data[75] copy_data[75]}
  {north_copy_data[74] copy_data[74]}
  {north_copy_data[73] copy_data[73]}
  {north_copy_data[72] copy_data[72]}
  {north_hdr_data[71] hdr_data[71]}
  {north_hdr_data[70] hdr_data[70]}
  {north_hdr_data[69] hdr_data[69]}
  {north_hdr_data[68] hdr_data[68]}
  {north_hdr_data[67] hdr_data[67]}
  {north_hdr_data[66] hdr_data[66]}
  {north_hdr_data[65] hdr_data[65]}
  {north_hdr_data[64] hdr_data[64]}
  {north_copy_data[71] copy_data[71]}
  {north_copy_data[70] copy_data[70]}
  {north_copy_data[69] copy_data[69]}
  {north_copy_data[68] copy_data[68]}
  {north_copy_data[67] copy_data[67]}
  {north_copy_data[66] copy_data[66]}
  {north_copy_data[65] copy_data[65]}
  {north_copy_data[64] copy_data[64]}
  {north_hdr_data[63] hdr_data[63]}
  {north_hdr_data[62] hdr_data[62]}
  {north_hdr_data[61] hdr_data[61]}
  {north_hdr_data[60] hdr_data[60]}
  {north_hdr_data[59] hdr_data[59]}
  {north_hdr_data[58] hdr_data[58]}
  {north_hdr_data[57] hdr_data[57]}
  {north_hdr_data[56] hdr_data[56]}
  {north_copy_data[63] copy_data[63]}
  {north_copy_data[62] copy_data[62]}
  {north_copy_data[61] copy_data[61]}
  {north_copy_data[60] copy_data[60]}
  {north_copy_data[59] copy_data[59]}
  {north_copy_data[58] copy_data[58]}
  {north_copy_data[57] copy_data[57]}
  {north_copy_data[56] copy_data[56]}
  {north_hdr_data[55] hdr_data[55]}
  {north_hdr_data[54] hdr_data[54]}
  {north_hdr_data[53] hdr_data[53]}
  {north_hdr_data[52] hdr_data[52]}
  {north_hdr_data[51] hdr_data[51]}
  {north_hdr_data[50] hdr_data[50]}
  {north_hdr_data[49] hdr_data[49]}
  {north_hdr_data[48] hdr_data[48]}
  {north_copy_data[55] copy_data[55]}
  {north_copy_data[54] copy_data[54]}
  {north_copy_data[53] copy_data[53]}
  {north_copy_data[52] copy_data[52]}
  {north_copy_data[51] copy_data[51]}
  {north_copy_data[50] copy_data[50]}
  {north_copy_data[49] copy_data[49]}
  {north_copy_data[48] copy_data[48]}
  {north_hdr_data[47] hdr_data[47]}
  {north_hdr_data[46] hdr_data[46]}
  {north_hdr_data[45] hdr_data[45]}
  {north_hdr_data[44] hdr_data[44]}
  {north_hdr_data[43] hdr_data[43]}
  {north_hdr_data[42] hdr_data[42]}
  {north_hdr_data[41] hdr_data[41]}
  {north_hdr_data[40] hdr_data[40]}
  {north_copy_data[47] copy_data[47]}
  {north_copy_data[46] copy_data[46]}
  {north_copy_data[45] copy_data[45]}
  {north_copy_data[44] copy_data[44]}
  {north_copy_data[43] copy_data[43]}
  {north_copy_data[42] copy_data[42]}
  {north_copy_data[41] copy_data[41]}
  {north_copy_data[40] copy_data[40]}
  {north_hdr_data[39] hdr_data[39]}
  {north_hdr_data[38] hdr_data[38]}
  {north_hdr_data[37] hdr_data[37]}
  {north_hdr_data[36] hdr_data[36]}
  {north_hdr_data[35] hdr_data[35]}
  {north_hdr_data[34] hdr_data[34]}
  {north_hdr_data[33] hdr_data[33]}
  {north_hdr_data[32] hdr_data[32]}
  {north_copy_data[39] copy_data[39]}
  {north_copy_data[38] copy_data[38]}
  {north_copy_data[37] copy_data[37]}
  {north_copy_data[36] copy_data[36]}
  {north_copy_data[35] copy_data[35]}
  {north_copy_data[34] copy_data[34]}
  {north_copy_data[33] copy_data[33]}
  {north_copy_data[32] copy_data[32]}
  {north_hdr_data[31] hdr_data[31]}
  {north_hdr_data[30] hdr_data[30]}
  {north_hdr_data[29] hdr_data[29]}
  {north_hdr_data[28] hdr_data[28]}
  {north_hdr_data[27] hdr_data[27]}
  {north_hdr_data[26] hdr_data[26]}
  {north_hdr_data[25] hdr_data[25]}
  {north_hdr_data[24] hdr_data[24]}
  {north_copy_data[31] copy_data[31]}
  {north_copy_data[30] copy_data[30]}
  {north_copy_data[29] copy_data[29]}
  {north_copy_data[28] copy_data[28]}
  {north_copy_data[27] copy_data[27]}
  {north_copy_data[26] copy_data[26]}
  {north_copy_data[25] copy_data[25]}
  {north_copy_data[24] copy_data[24]}
  {north_hdr_data[23] hdr_data[23]}
  {north_hdr_data[22] hdr_data[22]}
  {north_hdr_data[21] hdr_data[21]}
  {north_hdr_data[20] hdr_data[20]}
  {north_hdr_data[19] hdr_data[19]}
  {north_hdr_data[18] hdr_data[18]}
  {north_hdr_data[17] hdr_data[17]}
  {north_hdr_data[16] hdr_data[16]}
  {north_copy_data[23] copy_data[23]}
  {north_copy_data[22] copy_data[22]}
  {north_copy_data[21] copy_data[21]}
  {north_copy_data[20] copy_data[20]}
  {north_copy_data[19] copy_data[19]}
  {north_copy_data[18] copy_data[18]}
  {north_copy_data[17] copy_data[17]}
  {north_copy_data[16] copy_data[16]}
  {north_hdr_data[15] hdr_data[15]}
  {north_hdr_data[14] hdr_data[14]}
  {north_hdr_data[13] hdr_data[13]}
  {north_hdr_data[12] hdr_data[12]}
  {north_hdr_data[11] hdr_data[11]}
  {north_hdr_data[10] hdr_data[10]}
  {north_hdr_data[9] hdr_data[9]}
  {north_hdr_data[8] hdr_data[8]}
  {north_copy_data[15] copy_data[15]}
  {north_copy_data[14] copy_data[14]}
  {north_copy_data[13] copy_data[13]}
  {north_copy_data[12] copy_data[12]}
  {north_copy_data[11] copy_data[11]}
  {north_copy_data[10] copy_data[10]}
  {north_copy_data[9] copy_data[9]}
  {north_copy_data[8] copy_data[8]}
  {north_hdr_data[7] hdr_data[7]}
  {north_hdr_data[6] hdr_data[6]}
  {north_hdr_data[5] hdr_data[5]}
  {north_hdr_data[4] hdr_data[4]}
  {north_hdr_data[3] hdr_data[3]}
  {north_hdr_data[2] hdr_data[2]}
  {north_hdr_data[1] hdr_data[1]}
  {north_hdr_data[0] hdr_data[0]}
  {north_copy_data[7] copy_data[7]}
  {north_copy_data[6] copy_data[6]}
  {north_copy_data[5] copy_data[5]}
  {north_copy_data[4] copy_data[4]}
  {north_copy_data[3] copy_data[3]}
  {north_copy_data[2] copy_data[2]}
  {north_copy_data[1] copy_data[1]}
  {north_copy_data[0] copy_data[0]}
  {north_hdr_valid hdr_valid[0]}
  {north_hdr_credit hdr_credit[0]}
  {north_copy_valid copy_valid}
  {north_copy_link copy_link}
  {north_copy_da_enable copy_da_enable}
  {north_copy_da_index[7] copy_da_index[7]}
  {north_copy_da_index[6] copy_da_index[6]}
  {north_copy_da_index[5] copy_da_index[5]}
  {north_copy_da_index[4] copy_da_index[4]}
  {north_copy_da_index[3] copy_da_index[3]}
  {north_copy_da_index[2] copy_da_index[2]}
  {north_copy_da_index[1] copy_da_index[1]}
  {north_copy_da_index[0] copy_da_index[0]}
  {north_copy_credit copy_credit}
  {north_cfg_valid cfg_valid[0]}
  {north_cfg_write cfg_write}
  {north_cfg_addr[3] cfg_addr[3]}
  {north_cfg_addr[2] cfg_addr[2]}
  {north_cfg_addr[1] cfg_addr[1]}
  {north_cfg_addr[0] cfg_addr[0]}
  {north_cfg_wdata[31] cfg_wdata[31]}
  {north_cfg_wdata[30] cfg_wdata[30]}
  {north_cfg_wdata[29] cfg_wdata[29]}
  {north_cfg_wdata[28] cfg_wdata[28]}
  {north_cfg_wdata[27] cfg_wdata[27]}
  {north_cfg_wdata[26] cfg_wdata[26]}
  {north_cfg_wdata[25] cfg_wdata[25]}
  {north_cfg_wdata[24] cfg_wdata[24]}
  {north_cfg_wdata[23] cfg_wdata[23]}
  {north_cfg_wdata[22] cfg_wdata[22]}
  {north_cfg_wdata[21] cfg_wdata[21]}
  {north_cfg_wdata[20] cfg_wdata[20]}
  {north_cfg_wdata[19] cfg_wdata[19]}
  {north_cfg_wdata[18] cfg_wdata[18]}
  {north_cfg_wdata[17] cfg_wdata[17]}
  {north_cfg_wdata[16] cfg_wdata[16]}
  {north_cfg_wdata[15] cfg_wdata[15]}
  {north_cfg_wdata[14] cfg_wdata[14]}
  {north_cfg_wdata[13] cfg_wdata[13]}
  {north_cfg_wdata[12] cfg_wdata[12]}
  {north_cfg_wdata[11] cfg_wdata[11]}
  {north_cfg_wdata[10] cfg_wdata[10]}
  {north_cfg_wdata[9] cfg_wdata[9]}
  {north_cfg_wdata[8] cfg_wdata[8]}
  {north_cfg_wdata[7] cfg_wdata[7]}
  {north_cfg_wdata[6] cfg_wdata[6]}
  {north_cfg_wdata[5] cfg_wdata[5]}
  {north_cfg_wdata[4] cfg_wdata[4]}
  {north_cfg_wdata[3] cfg_wdata[3]}
  {north_cfg_wdata[2] cfg_wdata[2]}
  {north_cfg_wdata[1] cfg_wdata[1]}
  {north_cfg_wdata[0] cfg_wdata[0]}
  {north_cfg_ack cfg_ack}
  {north_cfg_rdata[31] cfg_rdata[31]}
  {north_cfg_rdata[30] cfg_rdata[30]}
  {north_cfg_rdata[29] cfg_rdata[29]}
  {north_cfg_rdata[28] cfg_rdata[28]}
  {north_cfg_rdata[27] cfg_rdata[27]}
  {north_cfg_rdata[26] cfg_rdata[26]}
  {north_cfg_rdata[25] cfg_rdata[25]}
  {north_cfg_rdata[24] cfg_rdata[24]}
  {north_cfg_rdata[23] cfg_rdata[23]}
  {north_cfg_rdata[22] cfg_rdata[22]}
  {north_cfg_rdata[21] cfg_rdata[21]}
  {north_cfg_rdata[20] cfg_rdata[20]}
  {north_cfg_rdata[19] cfg_rdata[19]}
  {north_cfg_rdata[18] cfg_rdata[18]}
  {north_cfg_rdata[17] cfg_rdata[17]}
  {north_cfg_rdata[16] cfg_rdata[16]}
  {north_cfg_rdata[15] cfg_rdata[15]}
  {north_cfg_rdata[14] cfg_rdata[14]}
  {north_cfg_rdata[13] cfg_rdata[13]}
  {north_cfg_rdata[12] cfg_rdata[12]}
  {north_cfg_rdata[11] cfg_rdata[11]}
  {north_cfg_rdata[10] cfg_rdata[10]}
  {north_cfg_rdata[9] cfg_rdata[9]}
  {north_cfg_rdata[8] cfg_rdata[8]}
  {north_cfg_rdata[7] cfg_rdata[7]}
  {north_cfg_rdata[6] cfg_rdata[6]}
  {north_cfg_rdata[5] cfg_rdata[5]}
  {north_cfg_rdata[4] cfg_rdata[4]}
  {north_cfg_rdata[3] cfg_rdata[3]}
  {north_cfg_rdata[2] cfg_rdata[2]}
  {north_cfg_rdata[1] cfg_rdata[1]}
  {north_cfg_rdata[0] cfg_rdata[0]}
}

set east_pins {
  scan_in[7]
  scan_in[6]
  scan_in[5]
  scan_in[4]
  scan_in[3]
  scan_in[2]
  scan_in[1]
  scan_in[0]
  scan_en
  clk
  rst
  test_mode
  scan_out[7]
  scan_out[6]
  scan_out[5]
  scan_out[4]
  scan_out[3]
  scan_out[2]
  scan_out[1]
  scan_out[0]
}
