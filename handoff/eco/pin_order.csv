edge,order,pin,layer,x_um,y_um
west,0,hdl_valid,M4,0.042,3.804
west,1,hdl_ready,M4,0.042,5.100
west,2,hdl_prefetch,M4,0.042,6.396
west,3,hdl_addr[8],M4,0.042,7.692
west,4,hdl_addr[9],M4,0.042,8.988
west,5,hdl_addr[10],M4,0.042,10.284
west,6,hdl_addr[11],M4,0.042,11.580
west,7,hdl_addr[12],M4,0.042,12.876
west,8,hdl_addr[13],M4,0.042,14.172
west,9,hdl_addr[14],M4,0.042,15.468
west,10,hdl_addr[15],M4,0.042,16.764
west,11,hdl_addr[16],M4,0.042,18.060
west,12,hdl_addr[17],M4,0.042,19.356
west,13,hdl_addr[18],M4,0.042,20.700
west,14,hdl_addr[19],M4,0.042,21.996
west,15,hdl_addr[20],M4,0.042,23.292
west,16,hdl_addr[21],M4,0.042,24.588
west,17,hdl_addr[22],M4,0.042,25.884
west,18,hdl_addr[23],M4,0.042,27.180
west,19,hdl_addr[24],M4,0.042,28.476
west,20,hdl_addr[25],M4,0.042,29.772
west,21,hdl_addr[26],M4,0.042,31.068
west,22,hdl_addr[27],M4,0.042,32.364
west,23,hdl_addr[28],M4,0.042,33.660
west,24,hdl_addr[29],M4,0.042,34.956
west,25,hdl_addr[30],M4,0.042,36.252
west,26,hdl_addr[31],M4,0.042,37.548
west,27,hdl_addr[32],M4,0.042,38.844
west,28,hdl_addr[33],M4,0.042,40.140
west,29,hdl_addr[34],M4,0.042,41.436
west,30,hdl_addr[35],M4,0.042,42.732
west,31,hdl_addr[36],M4,0.042,44.028
west,32,hdl_addr[37],M4,0.042,45.324
west,33,hdl_addr[38],M4,0.042,46.620
west,34,hdl_addr[39],M4,0.042,47.916
north,0,upl_req_valid,M5,4.524,158.988
north,1,upl_req_ready,M5,5.148,158.988
north,2,upl_req_addr[8],M5,5.724,158.988
north,3,upl_req_addr[9],M5,6.300,158.988
north,4,upl_req_addr[10],M5,6.876,158.988
north,5,upl_req_addr[11],M5,7.500,158.988
north,6,upl_req_addr[12],M5,8.076,158.988
north,7,upl_req_addr[13],M5,8.652,158.988
north,8,upl_req_addr[14],M5,9.276,158.988
north,9,upl_req_addr[15],M5,9.852,158.988
north,10,upl_req_addr[16],M5,10.428,158.988
north,11,upl_req_addr[17],M5,11.004,158.988
north,12,upl_req_addr[18],M5,11.628,158.988
north,13,upl_req_addr[19],M5,12.204,158.988
north,14,upl_req_addr[20],M5,12.780,158.988
north,15,upl_req_addr[21],M5,13.404,158.988
north,16,upl_req_addr[22],M5,13.980,158.988
north,17,upl_req_addr[23],M5,14.556,158.988
north,18,upl_req_addr[24],M5,15.132,158.988
north,19,upl_req_addr[25],M5,15.756,158.988
north,20,upl_req_addr[26],M5,16.332,158.988
north,21,upl_req_addr[27],M5,16.908,158.988
north,22,upl_req_addr[28],M5,17.532,158.988
north,23,upl_req_addr[29],M5,18.108,158.988
north,24,upl_req_addr[30],M5,18.684,158.988
north,25,upl_req_addr[31],M5,19.308,158.988
north,26,upl_req_addr[32],M5,19.884,158.988
north,27,upl_req_addr[33],M5,20.460,158.988
north,28,upl_req_addr[34],M5,21.036,158.988
north,29,upl_req_addr[35],M5,21.660,158.988
north,30,upl_req_addr[36],M5,22.236,158.988
north,31,upl_req_addr[37],M5,22.812,158.988
north,32,upl_req_addr[38],M5,23.436,158.988
north,33,upl_req_addr[39],M5,24.012,158.988
north,34,upl_ack_valid,M5,24.588,158.988
north,35,upl_ack_ready,M5,25.164,158.988
north,36,upl_ack_addr[8],M5,25.788,158.988
north,37,upl_ack_addr[9],M5,26.364,158.988
north,38,upl_ack_addr[10],M5,26.940,158.988
north,39,upl_ack_addr[11],M5,27.564,158.988
north,40,upl_ack_addr[12],M5,28.140,158.988
north,41,upl_ack_addr[13],M5,28.716,158.988
north,42,upl_ack_addr[14],M5,29.292,158.988
north,43,upl_ack_addr[15],M5,29.916,158.988
north,44,upl_ack_addr[16],M5,30.492,158.988
north,45,upl_ack_addr[17],M5,31.068,158.988
north,46,upl_ack_addr[18],M5,31.692,158.988
north,47,upl_ack_addr[19],M5,32.268,158.988
north,48,upl_ack_addr[20],M5,32.844,158.988
north,49,upl_ack_addr[21],M5,33.468,158.988
north,50,upl_ack_addr[22],M5,34.044,158.988
north,51,upl_ack_addr[23],M5,34.620,158.988
north,52,upl_ack_addr[24],M5,35.196,158.988
north,53,upl_ack_addr[25],M5,35.820,158.988
north,54,upl_ack_addr[26],M5,36.396,158.988
north,55,upl_ack_addr[27],M5,36.972,158.988
north,56,upl_ack_addr[28],M5,37.596,158.988
north,57,upl_ack_addr[29],M5,38.172,158.988
north,58,upl_ack_addr[30],M5,38.748,158.988
north,59,upl_ack_addr[31],M5,39.324,158.988
north,60,upl_ack_addr[32],M5,39.948,158.988
north,61,upl_ack_addr[33],M5,40.524,158.988
north,62,upl_ack_addr[34],M5,41.100,158.988
north,63,upl_ack_addr[35],M5,41.724,158.988
north,64,upl_ack_addr[36],M5,42.300,158.988
north,65,upl_ack_addr[37],M5,42.876,158.988
north,66,upl_ack_addr[38],M5,43.452,158.988
north,67,upl_ack_addr[39],M5,44.076,158.988
north,68,axi_arvalid,M5,44.652,158.988
north,69,axi_arready,M5,45.228,158.988
north,70,axi_arid[0],M5,45.852,158.988
north,71,axi_arid[1],M5,46.428,158.988
north,72,axi_arid[2],M5,47.004,158.988
north,73,axi_arlen[0],M5,47.580,158.988
north,74,axi_arlen[1],M5,48.204,158.988
north,75,axi_arlen[2],M5,48.780,158.988
north,76,axi_arlen[3],M5,49.356,158.988
north,77,axi_arlen[4],M5,49.980,158.988
north,78,axi_arlen[5],M5,50.556,158.988
north,79,axi_arlen[6],M5,51.132,158.988
north,80,axi_arlen[7],M5,51.756,158.988
north,81,axi_arsize[0],M5,52.332,158.988
north,82,axi_arsize[1],M5,52.908,158.988
north,83,axi_arsize[2],M5,53.484,158.988
north,84,axi_arburst[0],M5,54.108,158.988
north,85,axi_arburst[1],M5,54.684,158.988
north,86,axi_araddr[0],M5,55.260,158.988
north,87,axi_araddr[1],M5,55.884,158.988
north,88,axi_araddr[2],M5,56.460,158.988
north,89,axi_araddr[3],M5,57.036,158.988
north,90,axi_araddr[4],M5,57.612,158.988
north,91,axi_araddr[5],M5,58.236,158.988
north,92,axi_araddr[6],M5,58.812,158.988
north,93,axi_araddr[7],M5,59.388,158.988
north,94,axi_araddr[8],M5,60.012,158.988
north,95,axi_araddr[9],M5,60.588,158.988
north,96,axi_araddr[10],M5,61.164,158.988
north,97,axi_araddr[11],M5,61.740,158.988
north,98,axi_araddr[12],M5,62.364,158.988
north,99,axi_araddr[13],M5,62.940,158.988
north,100,axi_araddr[14],M5,63.516,158.988
north,101,axi_araddr[15],M5,64.140,158.988
north,102,axi_araddr[16],M5,64.716,158.988
north,103,axi_araddr[17],M5,65.292,158.988
north,104,axi_araddr[18],M5,65.916,158.988
north,105,axi_araddr[19],M5,66.492,158.988
north,106,axi_araddr[20],M5,67.068,158.988
north,107,axi_araddr[21],M5,67.644,158.988
north,108,axi_araddr[22],M5,68.268,158.988
north,109,axi_araddr[23],M5,68.844,158.988
north,110,axi_araddr[24],M5,69.420,158.988
north,111,axi_araddr[25],M5,70.044,158.988
north,112,axi_araddr[26],M5,70.620,158.988
north,113,axi_araddr[27],M5,71.196,158.988
north,114,axi_araddr[28],M5,71.772,158.988
north,115,axi_araddr[29],M5,72.396,158.988
north,116,axi_araddr[30],M5,72.972,158.988
north,117,axi_araddr[31],M5,73.548,158.988
north,118,axi_araddr[32],M5,74.172,158.988
north,119,axi_araddr[33],M5,74.748,158.988
north,120,axi_araddr[34],M5,75.324,158.988
north,121,axi_araddr[35],M5,75.900,158.988
north,122,axi_araddr[36],M5,76.524,158.988
north,123,axi_araddr[37],M5,77.100,158.988
north,124,axi_araddr[38],M5,77.676,158.988
north,125,axi_araddr[39],M5,78.300,158.988
north,126,axi_rvalid,M5,78.876,158.988
north,127,axi_rready,M5,79.452,158.988
north,128,axi_rid[0],M5,80.076,158.988
north,129,axi_rid[1],M5,80.652,158.988
north,130,axi_rid[2],M5,81.228,158.988
north,131,axi_rresp[0],M5,81.804,158.988
north,132,axi_rresp[1],M5,82.428,158.988
north,133,axi_rlast,M5,83.004,158.988
north,134,axi_rdata[0],M5,83.580,158.988
north,135,axi_rdata[1],M5,84.204,158.988
north,136,axi_rdata[2],M5,84.780,158.988
north,137,axi_rdata[3],M5,85.356,158.988
north,138,axi_rdata[4],M5,85.932,158.988
north,139,axi_rdata[5],M5,86.556,158.988
north,140,axi_rdata[6],M5,87.132,158.988
north,141,axi_rdata[7],M5,87.708,158.988
north,142,axi_rdata[8],M5,88.332,158.988
north,143,axi_rdata[9],M5,88.908,158.988
north,144,axi_rdata[10],M5,89.484,158.988
north,145,axi_rdata[11],M5,90.060,158.988
north,146,axi_rdata[12],M5,90.684,158.988
north,147,axi_rdata[13],M5,91.260,158.988
north,148,axi_rdata[14],M5,91.836,158.988
north,149,axi_rdata[15],M5,92.460,158.988
north,150,axi_rdata[16],M5,93.036,158.988
north,151,axi_rdata[17],M5,93.612,158.988
north,152,axi_rdata[18],M5,94.236,158.988
north,153,axi_rdata[19],M5,94.812,158.988
north,154,axi_rdata[20],M5,95.388,158.988
north,155,axi_rdata[21],M5,95.964,158.988
north,156,axi_rdata[22],M5,96.588,158.988
north,157,axi_rdata[23],M5,97.164,158.988
north,158,axi_rdata[24],M5,97.740,158.988
north,159,axi_rdata[25],M5,98.364,158.988
north,160,axi_rdata[26],M5,98.940,158.988
north,161,axi_rdata[27],M5,99.516,158.988
north,162,axi_rdata[28],M5,100.092,158.988
north,163,axi_rdata[29],M5,100.716,158.988
north,164,axi_rdata[30],M5,101.292,158.988
north,165,axi_rdata[31],M5,101.868,158.988
north,166,axi_rdata[32],M5,102.492,158.988
north,167,axi_rdata[33],M5,103.068,158.988
north,168,axi_rdata[34],M5,103.644,158.988
north,169,axi_rdata[35],M5,104.220,158.988
north,170,axi_rdata[36],M5,104.844,158.988
north,171,axi_rdata[37],M5,105.420,158.988
north,172,axi_rdata[38],M5,105.996,158.988
north,173,axi_rdata[39],M5,106.620,158.988
north,174,axi_rdata[40],M5,107.196,158.988
north,175,axi_rdata[41],M5,107.772,158.988
north,176,axi_rdata[42],M5,108.348,158.988
north,177,axi_rdata[43],M5,108.972,158.988
north,178,axi_rdata[44],M5,109.548,158.988
north,179,axi_rdata[45],M5,110.124,158.988
north,180,axi_rdata[46],M5,110.748,158.988
north,181,axi_rdata[47],M5,111.324,158.988
north,182,axi_rdata[48],M5,111.900,158.988
north,183,axi_rdata[49],M5,112.524,158.988
north,184,axi_rdata[50],M5,113.100,158.988
north,185,axi_rdata[51],M5,113.676,158.988
north,186,axi_rdata[52],M5,114.252,158.988
north,187,axi_rdata[53],M5,114.876,158.988
north,188,axi_rdata[54],M5,115.452,158.988
north,189,axi_rdata[55],M5,116.028,158.988
north,190,axi_rdata[56],M5,116.652,158.988
north,191,axi_rdata[57],M5,117.228,158.988
north,192,axi_rdata[58],M5,117.804,158.988
north,193,axi_rdata[59],M5,118.380,158.988
north,194,axi_rdata[60],M5,119.004,158.988
north,195,axi_rdata[61],M5,119.580,158.988
north,196,axi_rdata[62],M5,120.156,158.988
north,197,axi_rdata[63],M5,120.780,158.988
north,198,axi_rdata[64],M5,121.356,158.988
north,199,axi_rdata[65],M5,121.932,158.988
north,200,axi_rdata[66],M5,122.508,158.988
north,201,axi_rdata[67],M5,123.132,158.988
north,202,axi_rdata[68],M5,123.708,158.988
north,203,axi_rdata[69],M5,124.284,158.988
north,204,axi_rdata[70],M5,124.908,158.988
north,205,axi_rdata[71],M5,125.484,158.988
north,206,axi_rdata[72],M5,126.060,158.988
north,207,axi_rdata[73],M5,126.684,158.988
north,208,axi_rdata[74],M5,127.260,158.988
north,209,axi_rdata[75],M5,127.836,158.988
north,210,axi_rdata[76],M5,128.412,158.988
north,211,axi_rdata[77],M5,129.036,158.988
north,212,axi_rdata[78],M5,129.612,158.988
north,213,axi_rdata[79],M5,130.188,158.988
north,214,axi_rdata[80],M5,130.812,158.988
north,215,axi_rdata[81],M5,131.388,158.988
north,216,axi_rdata[82],M5,131.964,158.988
north,217,axi_rdata[83],M5,132.540,158.988
north,218,axi_rdata[84],M5,133.164,158.988
north,219,axi_rdata[85],M5,133.740,158.988
north,220,axi_rdata[86],M5,134.316,158.988
north,221,axi_rdata[87],M5,134.940,158.988
north,222,axi_rdata[88],M5,135.516,158.988
north,223,axi_rdata[89],M5,136.092,158.988
north,224,axi_rdata[90],M5,136.668,158.988
north,225,axi_rdata[91],M5,137.292,158.988
north,226,axi_rdata[92],M5,137.868,158.988
north,227,axi_rdata[93],M5,138.444,158.988
north,228,axi_rdata[94],M5,139.068,158.988
north,229,axi_rdata[95],M5,139.644,158.988
north,230,axi_rdata[96],M5,140.220,158.988
north,231,axi_rdata[97],M5,140.844,158.988
north,232,axi_rdata[98],M5,141.420,158.988
north,233,axi_rdata[99],M5,141.996,158.988
north,234,axi_rdata[100],M5,142.572,158.988
north,235,axi_rdata[101],M5,143.196,158.988
north,236,axi_rdata[102],M5,143.772,158.988
north,237,axi_rdata[103],M5,144.348,158.988
north,238,axi_rdata[104],M5,144.972,158.988
north,239,axi_rdata[105],M5,145.548,158.988
north,240,axi_rdata[106],M5,146.124,158.988
north,241,axi_rdata[107],M5,146.700,158.988
north,242,axi_rdata[108],M5,147.324,158.988
north,243,axi_rdata[109],M5,147.900,158.988
north,244,axi_rdata[110],M5,148.476,158.988
north,245,axi_rdata[111],M5,149.100,158.988
north,246,axi_rdata[112],M5,149.676,158.988
north,247,axi_rdata[113],M5,150.252,158.988
north,248,axi_rdata[114],M5,150.828,158.988
north,249,axi_rdata[115],M5,151.452,158.988
north,250,axi_rdata[116],M5,152.028,158.988
north,251,axi_rdata[117],M5,152.604,158.988
north,252,axi_rdata[118],M5,153.228,158.988
north,253,axi_rdata[119],M5,153.804,158.988
north,254,axi_rdata[120],M5,154.380,158.988
north,255,axi_rdata[121],M5,155.004,158.988
north,256,axi_rdata[122],M5,155.580,158.988
north,257,axi_rdata[123],M5,156.156,158.988
north,258,axi_rdata[124],M5,156.732,158.988
north,259,axi_rdata[125],M5,157.356,158.988
north,260,axi_rdata[126],M5,157.932,158.988
north,261,axi_rdata[127],M5,158.508,158.988
north,262,axi_rdata[128],M5,159.132,158.988
north,263,axi_rdata[129],M5,159.708,158.988
north,264,axi_rdata[130],M5,160.284,158.988
north,265,axi_rdata[131],M5,160.860,158.988
north,266,axi_rdata[132],M5,161.484,158.988
north,267,axi_rdata[133],M5,162.060,158.988
north,268,axi_rdata[134],M5,162.636,158.988
north,269,axi_rdata[135],M5,163.260,158.988
north,270,axi_rdata[136],M5,163.836,158.988
north,271,axi_rdata[137],M5,164.412,158.988
north,272,axi_rdata[138],M5,164.988,158.988
north,273,axi_rdata[139],M5,165.612,158.988
north,274,axi_rdata[140],M5,166.188,158.988
north,275,axi_rdata[141],M5,166.764,158.988
north,276,axi_rdata[142],M5,167.388,158.988
north,277,axi_rdata[143],M5,167.964,158.988
north,278,axi_rdata[144],M5,168.540,158.988
north,279,axi_rdata[145],M5,169.116,158.988
north,280,axi_rdata[146],M5,169.740,158.988
north,281,axi_rdata[147],M5,170.316,158.988
north,282,axi_rdata[148],M5,170.892,158.988
north,283,axi_rdata[149],M5,171.516,158.988
north,284,axi_rdata[150],M5,172.092,158.988
north,285,axi_rdata[151],M5,172.668,158.988
north,286,axi_rdata[152],M5,173.292,158.988
north,287,axi_rdata[153],M5,173.868,158.988
north,288,axi_rdata[154],M5,174.444,158.988
north,289,axi_rdata[155],M5,175.020,158.988
north,290,axi_rdata[156],M5,175.644,158.988
north,291,axi_rdata[157],M5,176.220,158.988
north,292,axi_rdata[158],M5,176.796,158.988
north,293,axi_rdata[159],M5,177.420,158.988
north,294,axi_rdata[160],M5,177.996,158.988
north,295,axi_rdata[161],M5,178.572,158.988
north,296,axi_rdata[162],M5,179.148,158.988
north,297,axi_rdata[163],M5,179.772,158.988
north,298,axi_rdata[164],M5,180.348,158.988
north,299,axi_rdata[165],M5,180.924,158.988
north,300,axi_rdata[166],M5,181.548,158.988
north,301,axi_rdata[167],M5,182.124,158.988
north,302,axi_rdata[168],M5,182.700,158.988
north,303,axi_rdata[169],M5,183.276,158.988
north,304,axi_rdata[170],M5,183.900,158.988
north,305,axi_rdata[171],M5,184.476,158.988
north,306,axi_rdata[172],M5,185.052,158.988
north,307,axi_rdata[173],M5,185.676,158.988
north,308,axi_rdata[174],M5,186.252,158.988
north,309,axi_rdata[175],M5,186.828,158.988
north,310,axi_rdata[176],M5,187.452,158.988
north,311,axi_rdata[177],M5,188.028,158.988
north,312,axi_rdata[178],M5,188.604,158.988
north,313,axi_rdata[179],M5,189.180,158.988
north,314,axi_rdata[180],M5,189.804,158.988
north,315,axi_rdata[181],M5,190.380,158.988
north,316,axi_rdata[182],M5,190.956,158.988
north,317,axi_rdata[183],M5,191.580,158.988
north,318,axi_rdata[184],M5,192.156,158.988
north,319,axi_rdata[185],M5,192.732,158.988
north,320,axi_rdata[186],M5,193.308,158.988
north,321,axi_rdata[187],M5,193.932,158.988
north,322,axi_rdata[188],M5,194.508,158.988
north,323,axi_rdata[189],M5,195.084,158.988
north,324,axi_rdata[190],M5,195.708,158.988
north,325,axi_rdata[191],M5,196.284,158.988
north,326,axi_rdata[192],M5,196.860,158.988
north,327,axi_rdata[193],M5,197.436,158.988
north,328,axi_rdata[194],M5,198.060,158.988
north,329,axi_rdata[195],M5,198.636,158.988
north,330,axi_rdata[196],M5,199.212,158.988
north,331,axi_rdata[197],M5,199.836,158.988
north,332,axi_rdata[198],M5,200.412,158.988
north,333,axi_rdata[199],M5,200.988,158.988
north,334,axi_rdata[200],M5,201.612,158.988
north,335,axi_rdata[201],M5,202.188,158.988
north,336,axi_rdata[202],M5,202.764,158.988
north,337,axi_rdata[203],M5,203.340,158.988
north,338,axi_rdata[204],M5,203.964,158.988
north,339,axi_rdata[205],M5,204.540,158.988
north,340,axi_rdata[206],M5,205.116,158.988
north,341,axi_rdata[207],M5,205.740,158.988
north,342,axi_rdata[208],M5,206.316,158.988
north,343,axi_rdata[209],M5,206.892,158.988
north,344,axi_rdata[210],M5,207.468,158.988
north,345,axi_rdata[211],M5,208.092,158.988
north,346,axi_rdata[212],M5,208.668,158.988
north,347,axi_rdata[213],M5,209.244,158.988
north,348,axi_rdata[214],M5,209.868,158.988
north,349,axi_rdata[215],M5,210.444,158.988
north,350,axi_rdata[216],M5,211.020,158.988
north,351,axi_rdata[217],M5,211.596,158.988
north,352,axi_rdata[218],M5,212.220,158.988
north,353,axi_rdata[219],M5,212.796,158.988
north,354,axi_rdata[220],M5,213.372,158.988
north,355,axi_rdata[221],M5,213.996,158.988
north,356,axi_rdata[222],M5,214.572,158.988
north,357,axi_rdata[223],M5,215.148,158.988
north,358,axi_rdata[224],M5,215.772,158.988
north,359,axi_rdata[225],M5,216.348,158.988
north,360,axi_rdata[226],M5,216.924,158.988
north,361,axi_rdata[227],M5,217.500,158.988
north,362,axi_rdata[228],M5,218.124,158.988
north,363,axi_rdata[229],M5,218.700,158.988
north,364,axi_rdata[230],M5,219.276,158.988
north,365,axi_rdata[231],M5,219.900,158.988
north,366,axi_rdata[232],M5,220.476,158.988
north,367,axi_rdata[233],M5,221.052,158.988
north,368,axi_rdata[234],M5,221.628,158.988
north,369,axi_rdata[235],M5,222.252,158.988
north,370,axi_rdata[236],M5,222.828,158.988
north,371,axi_rdata[237],M5,223.404,158.988
north,372,axi_rdata[238],M5,224.028,158.988
north,373,axi_rdata[239],M5,224.604,158.988
north,374,axi_rdata[240],M5,225.180,158.988
north,375,axi_rdata[241],M5,225.756,158.988
north,376,axi_rdata[242],M5,226.380,158.988
north,377,axi_rdata[243],M5,226.956,158.988
north,378,axi_rdata[244],M5,227.532,158.988
north,379,axi_rdata[245],M5,228.156,158.988
north,380,axi_rdata[246],M5,228.732,158.988
north,381,axi_rdata[247],M5,229.308,158.988
north,382,axi_rdata[248],M5,229.884,158.988
north,383,axi_rdata[249],M5,230.508,158.988
north,384,axi_rdata[250],M5,231.084,158.988
north,385,axi_rdata[251],M5,231.660,158.988
north,386,axi_rdata[252],M5,232.284,158.988
north,387,axi_rdata[253],M5,232.860,158.988
north,388,axi_rdata[254],M5,233.436,158.988
north,389,axi_rdata[255],M5,234.060,158.988
east,0,ret_valid,M4,238.530,3.708
east,1,ret_ready,M4,238.530,4.812
east,2,ret_entry[0],M4,238.530,5.916
east,3,ret_entry[1],M4,238.530,7.020
east,4,ret_entry[2],M4,238.530,8.124
east,5,ret_entry[3],M4,238.530,9.228
east,6,ret_entry[4],M4,238.530,10.332
east,7,ret_entry[5],M4,238.530,11.388
east,8,ret_entry[6],M4,238.530,12.492
east,9,ret_entry[7],M4,238.530,13.596
east,10,dsp_valid,M4,238.530,15.372
east,11,dsp_ready,M4,238.530,15.804
east,12,dsp_last,M4,238.530,16.236
east,13,dsp_error,M4,238.530,16.620
east,14,dsp_entry[0],M4,238.530,17.052
east,15,dsp_entry[1],M4,238.530,17.484
east,16,dsp_entry[2],M4,238.530,17.916
east,17,dsp_entry[3],M4,238.530,18.348
east,18,dsp_entry[4],M4,238.530,18.780
east,19,dsp_entry[5],M4,238.530,19.164
east,20,dsp_entry[6],M4,238.530,19.596
east,21,dsp_entry[7],M4,238.530,20.028
east,22,dsp_header[0],M4,238.530,20.460
east,23,dsp_header[1],M4,238.530,20.892
east,24,dsp_header[2],M4,238.530,21.324
east,25,dsp_header[3],M4,238.530,21.708
east,26,dsp_header[4],M4,238.530,22.140
east,27,dsp_header[5],M4,238.530,22.572
east,28,dsp_header[6],M4,238.530,23.004
east,29,dsp_header[7],M4,238.530,23.436
east,30,dsp_header[8],M4,238.530,23.868
east,31,dsp_header[9],M4,238.530,24.252
east,32,dsp_header[10],M4,238.530,24.684
east,33,dsp_header[11],M4,238.530,25.116
east,34,dsp_header[12],M4,238.530,25.548
east,35,dsp_header[13],M4,238.530,25.980
east,36,dsp_header[14],M4,238.530,26.412
east,37,dsp_header[15],M4,238.530,26.796
east,38,dsp_header[16],M4,238.530,27.228
east,39,dsp_header[17],M4,238.530,27.660
east,40,dsp_header[18],M4,238.530,28.092
east,41,dsp_header[19],M4,238.530,28.524
east,42,dsp_header[20],M4,238.530,28.956
east,43,dsp_header[21],M4,238.530,29.340
east,44,dsp_header[22],M4,238.530,29.772
east,45,dsp_header[23],M4,238.530,30.204
east,46,dsp_header[24],M4,238.530,30.636
east,47,dsp_header[25],M4,238.530,31.068
east,48,dsp_header[26],M4,238.530,31.500
east,49,dsp_header[27],M4,238.530,31.884
east,50,dsp_header[28],M4,238.530,32.316
east,51,dsp_header[29],M4,238.530,32.748
east,52,dsp_header[30],M4,238.530,33.180
east,53,dsp_header[31],M4,238.530,33.612
east,54,dsp_header[32],M4,238.530,34.044
east,55,dsp_header[33],M4,238.530,34.428
east,56,dsp_header[34],M4,238.530,34.860
east,57,dsp_header[35],M4,238.530,35.292
east,58,dsp_header[36],M4,238.530,35.724
east,59,dsp_header[37],M4,238.530,36.156
east,60,dsp_header[38],M4,238.530,36.540
east,61,dsp_header[39],M4,238.530,36.972
east,62,dsp_header[40],M4,238.530,37.404
east,63,dsp_header[41],M4,238.530,37.836
east,64,dsp_header[42],M4,238.530,38.268
east,65,dsp_header[43],M4,238.530,38.700
east,66,dsp_header[44],M4,238.530,39.084
east,67,dsp_header[45],M4,238.530,39.516
east,68,dsp_header[46],M4,238.530,39.948
east,69,dsp_header[47],M4,238.530,40.380
east,70,dsp_header[48],M4,238.530,40.812
east,71,dsp_header[49],M4,238.530,41.244
east,72,dsp_header[50],M4,238.530,41.628
east,73,dsp_header[51],M4,238.530,42.060
east,74,dsp_header[52],M4,238.530,42.492
east,75,dsp_header[53],M4,238.530,42.924
east,76,dsp_header[54],M4,238.530,43.356
east,77,dsp_header[55],M4,238.530,43.788
east,78,dsp_header[56],M4,238.530,44.172
east,79,dsp_header[57],M4,238.530,44.604
east,80,dsp_header[58],M4,238.530,45.036
east,81,dsp_header[59],M4,238.530,45.468
east,82,dsp_header[60],M4,238.530,45.900
east,83,dsp_header[61],M4,238.530,46.332
east,84,dsp_header[62],M4,238.530,46.716
east,85,dsp_header[63],M4,238.530,47.148
east,86,dsp_data[0],M4,238.530,47.580
east,87,dsp_data[1],M4,238.530,48.012
east,88,dsp_data[2],M4,238.530,48.444
east,89,dsp_data[3],M4,238.530,48.876
east,90,dsp_data[4],M4,238.530,49.260
east,91,dsp_data[5],M4,238.530,49.692
east,92,dsp_data[6],M4,238.530,50.124
east,93,dsp_data[7],M4,238.530,50.556
east,94,dsp_data[8],M4,238.530,50.988
east,95,dsp_data[9],M4,238.530,51.420
east,96,dsp_data[10],M4,238.530,51.804
east,97,dsp_data[11],M4,238.530,52.236
east,98,dsp_data[12],M4,238.530,52.668
east,99,dsp_data[13],M4,238.530,53.100
east,100,dsp_data[14],M4,238.530,53.532
east,101,dsp_data[15],M4,238.530,53.964
east,102,dsp_data[16],M4,238.530,54.348
east,103,dsp_data[17],M4,238.530,54.780
east,104,dsp_data[18],M4,238.530,55.212
east,105,dsp_data[19],M4,238.530,55.644
east,106,dsp_data[20],M4,238.530,56.076
east,107,dsp_data[21],M4,238.530,56.460
east,108,dsp_data[22],M4,238.530,56.892
east,109,dsp_data[23],M4,238.530,57.324
east,110,dsp_data[24],M4,238.530,57.756
east,111,dsp_data[25],M4,238.530,58.188
east,112,dsp_data[26],M4,238.530,58.620
east,113,dsp_data[27],M4,238.530,59.004
east,114,dsp_data[28],M4,238.530,59.436
east,115,dsp_data[29],M4,238.530,59.868
east,116,dsp_data[30],M4,238.530,60.300
east,117,dsp_data[31],M4,238.530,60.732
east,118,dsp_data[32],M4,238.530,61.164
east,119,dsp_data[33],M4,238.530,61.548
east,120,dsp_data[34],M4,238.530,61.980
east,121,dsp_data[35],M4,238.530,62.412
east,122,dsp_data[36],M4,238.530,62.844
east,123,dsp_data[37],M4,238.530,63.276
east,124,dsp_data[38],M4,238.530,63.708
east,125,dsp_data[39],M4,238.530,64.092
east,126,dsp_data[40],M4,238.530,64.524
east,127,dsp_data[41],M4,238.530,64.956
east,128,dsp_data[42],M4,238.530,65.388
east,129,dsp_data[43],M4,238.530,65.820
east,130,dsp_data[44],M4,238.530,66.252
east,131,dsp_data[45],M4,238.530,66.636
east,132,dsp_data[46],M4,238.530,67.068
east,133,dsp_data[47],M4,238.530,67.500
east,134,dsp_data[48],M4,238.530,67.932
east,135,dsp_data[49],M4,238.530,68.364
east,136,dsp_data[50],M4,238.530,68.796
east,137,dsp_data[51],M4,238.530,69.180
east,138,dsp_data[52],M4,238.530,69.612
east,139,dsp_data[53],M4,238.530,70.044
east,140,dsp_data[54],M4,238.530,70.476
east,141,dsp_data[55],M4,238.530,70.908
east,142,dsp_data[56],M4,238.530,71.340
east,143,dsp_data[57],M4,238.530,71.724
east,144,dsp_data[58],M4,238.530,72.156
east,145,dsp_data[59],M4,238.530,72.588
east,146,dsp_data[60],M4,238.530,73.020
east,147,dsp_data[61],M4,238.530,73.452
east,148,dsp_data[62],M4,238.530,73.884
east,149,dsp_data[63],M4,238.530,74.268
east,150,dsp_data[64],M4,238.530,74.700
east,151,dsp_data[65],M4,238.530,75.132
east,152,dsp_data[66],M4,238.530,75.564
east,153,dsp_data[67],M4,238.530,75.996
east,154,dsp_data[68],M4,238.530,76.380
east,155,dsp_data[69],M4,238.530,76.812
east,156,dsp_data[70],M4,238.530,77.244
east,157,dsp_data[71],M4,238.530,77.676
east,158,dsp_data[72],M4,238.530,78.108
east,159,dsp_data[73],M4,238.530,78.540
east,160,dsp_data[74],M4,238.530,78.924
east,161,dsp_data[75],M4,238.530,79.356
east,162,dsp_data[76],M4,238.530,79.788
east,163,dsp_data[77],M4,238.530,80.220
east,164,dsp_data[78],M4,238.530,80.652
east,165,dsp_data[79],M4,238.530,81.084
east,166,dsp_data[80],M4,238.530,81.468
east,167,dsp_data[81],M4,238.530,81.900
east,168,dsp_data[82],M4,238.530,82.332
east,169,dsp_data[83],M4,238.530,82.764
east,170,dsp_data[84],M4,238.530,83.196
east,171,dsp_data[85],M4,238.530,83.628
east,172,dsp_data[86],M4,238.530,84.012
east,173,dsp_data[87],M4,238.530,84.444
east,174,dsp_data[88],M4,238.530,84.876
east,175,dsp_data[89],M4,238.530,85.308
east,176,dsp_data[90],M4,238.530,85.740
east,177,dsp_data[91],M4,238.530,86.172
east,178,dsp_data[92],M4,238.530,86.556
east,179,dsp_data[93],M4,238.530,86.988
east,180,dsp_data[94],M4,238.530,87.420
east,181,dsp_data[95],M4,238.530,87.852
east,182,dsp_data[96],M4,238.530,88.284
east,183,dsp_data[97],M4,238.530,88.716
east,184,dsp_data[98],M4,238.530,89.100
east,185,dsp_data[99],M4,238.530,89.532
east,186,dsp_data[100],M4,238.530,89.964
east,187,dsp_data[101],M4,238.530,90.396
east,188,dsp_data[102],M4,238.530,90.828
east,189,dsp_data[103],M4,238.530,91.260
east,190,dsp_data[104],M4,238.530,91.644
east,191,dsp_data[105],M4,238.530,92.076
east,192,dsp_data[106],M4,238.530,92.508
east,193,dsp_data[107],M4,238.530,92.940
east,194,dsp_data[108],M4,238.530,93.372
east,195,dsp_data[109],M4,238.530,93.804
east,196,dsp_data[110],M4,238.530,94.188
east,197,dsp_data[111],M4,238.530,94.620
east,198,dsp_data[112],M4,238.530,95.052
east,199,dsp_data[113],M4,238.530,95.484
east,200,dsp_data[114],M4,238.530,95.916
east,201,dsp_data[115],M4,238.530,96.300
east,202,dsp_data[116],M4,238.530,96.732
east,203,dsp_data[117],M4,238.530,97.164
east,204,dsp_data[118],M4,238.530,97.596
east,205,dsp_data[119],M4,238.530,98.028
east,206,dsp_data[120],M4,238.530,98.460
east,207,dsp_data[121],M4,238.530,98.844
east,208,dsp_data[122],M4,238.530,99.276
east,209,dsp_data[123],M4,238.530,99.708
east,210,dsp_data[124],M4,238.530,100.140
east,211,dsp_data[125],M4,238.530,100.572
east,212,dsp_data[126],M4,238.530,101.004
east,213,dsp_data[127],M4,238.530,101.388
east,214,dsp_data[128],M4,238.530,101.820
east,215,dsp_data[129],M4,238.530,102.252
east,216,dsp_data[130],M4,238.530,102.684
east,217,dsp_data[131],M4,238.530,103.116
east,218,dsp_data[132],M4,238.530,103.548
east,219,dsp_data[133],M4,238.530,103.932
east,220,dsp_data[134],M4,238.530,104.364
east,221,dsp_data[135],M4,238.530,104.796
east,222,dsp_data[136],M4,238.530,105.228
east,223,dsp_data[137],M4,238.530,105.660
east,224,dsp_data[138],M4,238.530,106.092
east,225,dsp_data[139],M4,238.530,106.476
east,226,dsp_data[140],M4,238.530,106.908
east,227,dsp_data[141],M4,238.530,107.340
east,228,dsp_data[142],M4,238.530,107.772
east,229,dsp_data[143],M4,238.530,108.204
east,230,dsp_data[144],M4,238.530,108.636
east,231,dsp_data[145],M4,238.530,109.020
east,232,dsp_data[146],M4,238.530,109.452
east,233,dsp_data[147],M4,238.530,109.884
east,234,dsp_data[148],M4,238.530,110.316
east,235,dsp_data[149],M4,238.530,110.748
east,236,dsp_data[150],M4,238.530,111.180
east,237,dsp_data[151],M4,238.530,111.564
east,238,dsp_data[152],M4,238.530,111.996
east,239,dsp_data[153],M4,238.530,112.428
east,240,dsp_data[154],M4,238.530,112.860
east,241,dsp_data[155],M4,238.530,113.292
east,242,dsp_data[156],M4,238.530,113.676
east,243,dsp_data[157],M4,238.530,114.108
east,244,dsp_data[158],M4,238.530,114.540
east,245,dsp_data[159],M4,238.530,114.972
east,246,dsp_data[160],M4,238.530,115.404
east,247,dsp_data[161],M4,238.530,115.836
east,248,dsp_data[162],M4,238.530,116.220
east,249,dsp_data[163],M4,238.530,116.652
east,250,dsp_data[164],M4,238.530,117.084
east,251,dsp_data[165],M4,238.530,117.516
east,252,dsp_data[166],M4,238.530,117.948
east,253,dsp_data[167],M4,238.530,118.380
east,254,dsp_data[168],M4,238.530,118.764
east,255,dsp_data[169],M4,238.530,119.196
east,256,dsp_data[170],M4,238.530,119.628
east,257,dsp_data[171],M4,238.530,120.060
east,258,dsp_data[172],M4,238.530,120.492
east,259,dsp_data[173],M4,238.530,120.924
east,260,dsp_data[174],M4,238.530,121.308
east,261,dsp_data[175],M4,238.530,121.740
east,262,dsp_data[176],M4,238.530,122.172
east,263,dsp_data[177],M4,238.530,122.604
east,264,dsp_data[178],M4,238.530,123.036
east,265,dsp_data[179],M4,238.530,123.468
east,266,dsp_data[180],M4,238.530,123.852
east,267,dsp_data[181],M4,238.530,124.284
east,268,dsp_data[182],M4,238.530,124.716
east,269,dsp_data[183],M4,238.530,125.148
east,270,dsp_data[184],M4,238.530,125.580
east,271,dsp_data[185],M4,238.530,126.012
east,272,dsp_data[186],M4,238.530,126.396
east,273,dsp_data[187],M4,238.530,126.828
east,274,dsp_data[188],M4,238.530,127.260
east,275,dsp_data[189],M4,238.530,127.692
east,276,dsp_data[190],M4,238.530,128.124
east,277,dsp_data[191],M4,238.530,128.556
east,278,dsp_data[192],M4,238.530,128.940
east,279,dsp_data[193],M4,238.530,129.372
east,280,dsp_data[194],M4,238.530,129.804
east,281,dsp_data[195],M4,238.530,130.236
east,282,dsp_data[196],M4,238.530,130.668
east,283,dsp_data[197],M4,238.530,131.100
east,284,dsp_data[198],M4,238.530,131.484
east,285,dsp_data[199],M4,238.530,131.916
east,286,dsp_data[200],M4,238.530,132.348
east,287,dsp_data[201],M4,238.530,132.780
east,288,dsp_data[202],M4,238.530,133.212
east,289,dsp_data[203],M4,238.530,133.596
east,290,dsp_data[204],M4,238.530,134.028
east,291,dsp_data[205],M4,238.530,134.460
east,292,dsp_data[206],M4,238.530,134.892
east,293,dsp_data[207],M4,238.530,135.324
east,294,dsp_data[208],M4,238.530,135.756
east,295,dsp_data[209],M4,238.530,136.140
east,296,dsp_data[210],M4,238.530,136.572
east,297,dsp_data[211],M4,238.530,137.004
east,298,dsp_data[212],M4,238.530,137.436
east,299,dsp_data[213],M4,238.530,137.868
east,300,dsp_data[214],M4,238.530,138.300
east,301,dsp_data[215],M4,238.530,138.684
east,302,dsp_data[216],M4,238.530,139.116
east,303,dsp_data[217],M4,238.530,139.548
east,304,dsp_data[218],M4,238.530,139.980
east,305,dsp_data[219],M4,238.530,140.412
east,306,dsp_data[220],M4,238.530,140.844
east,307,dsp_data[221],M4,238.530,141.228
east,308,dsp_data[222],M4,238.530,141.660
east,309,dsp_data[223],M4,238.530,142.092
east,310,dsp_data[224],M4,238.530,142.524
east,311,dsp_data[225],M4,238.530,142.956
east,312,dsp_data[226],M4,238.530,143.388
east,313,dsp_data[227],M4,238.530,143.772
east,314,dsp_data[228],M4,238.530,144.204
east,315,dsp_data[229],M4,238.530,144.636
east,316,dsp_data[230],M4,238.530,145.068
east,317,dsp_data[231],M4,238.530,145.500
east,318,dsp_data[232],M4,238.530,145.932
east,319,dsp_data[233],M4,238.530,146.316
east,320,dsp_data[234],M4,238.530,146.748
east,321,dsp_data[235],M4,238.530,147.180
east,322,dsp_data[236],M4,238.530,147.612
east,323,dsp_data[237],M4,238.530,148.044
east,324,dsp_data[238],M4,238.530,148.476
east,325,dsp_data[239],M4,238.530,148.860
east,326,dsp_data[240],M4,238.530,149.292
east,327,dsp_data[241],M4,238.530,149.724
east,328,dsp_data[242],M4,238.530,150.156
east,329,dsp_data[243],M4,238.530,150.588
east,330,dsp_data[244],M4,238.530,151.020
east,331,dsp_data[245],M4,238.530,151.404
east,332,dsp_data[246],M4,238.530,151.836
east,333,dsp_data[247],M4,238.530,152.268
east,334,dsp_data[248],M4,238.530,152.700
east,335,dsp_data[249],M4,238.530,153.132
east,336,dsp_data[250],M4,238.530,153.516
east,337,dsp_data[251],M4,238.530,153.948
east,338,dsp_data[252],M4,238.530,154.380
east,339,dsp_data[253],M4,238.530,154.812
east,340,dsp_data[254],M4,238.530,155.244
east,341,dsp_data[255],M4,238.530,155.676
south,0,rst_n,M5,4.236,0.042
south,1,clk,M5,5.244,0.042
south,2,ring_rst_n,M5,6.252,0.042
south,3,ring_clk,M5,7.260,0.042
south,4,scan_in[0],M5,14.316,0.042
south,5,scan_out[0],M5,15.324,0.042
south,6,scan_in[1],M5,24.540,0.042
south,7,scan_out[1],M5,25.548,0.042
south,8,scan_in[2],M5,34.716,0.042
south,9,scan_out[2],M5,35.724,0.042
south,10,scan_in[3],M5,44.940,0.042
south,11,scan_out[3],M5,45.948,0.042
south,12,scan_in[4],M5,55.116,0.042
south,13,scan_out[4],M5,56.124,0.042
south,14,scan_in[5],M5,65.340,0.042
south,15,scan_out[5],M5,66.348,0.042
south,16,scan_in[6],M5,75.516,0.042
south,17,scan_out[6],M5,76.524,0.042
south,18,scan_in[7],M5,85.740,0.042
south,19,scan_out[7],M5,86.700,0.042
south,20,scan_in[8],M5,95.916,0.042
south,21,scan_out[8],M5,96.924,0.042
south,22,scan_in[9],M5,106.140,0.042
south,23,scan_out[9],M5,107.100,0.042
south,24,scan_in[10],M5,116.316,0.042
south,25,scan_out[10],M5,117.324,0.042
south,26,scan_in[11],M5,126.492,0.042
south,27,scan_out[11],M5,127.500,0.042
south,28,ring_in_valid,M5,131.196,0.042
south,29,ring_in_data[0],M5,131.868,0.042
south,30,ring_in_data[1],M5,132.540,0.042
south,31,ring_in_data[2],M5,133.164,0.042
south,32,ring_in_data[3],M5,133.836,0.042
south,33,ring_in_data[4],M5,134.460,0.042
south,34,ring_in_data[5],M5,135.132,0.042
south,35,ring_in_data[6],M5,135.756,0.042
south,36,ring_in_data[7],M5,136.428,0.042
south,37,ring_in_data[8],M5,137.052,0.042
south,38,ring_in_data[9],M5,137.724,0.042
south,39,ring_in_data[10],M5,138.396,0.042
south,40,ring_in_data[11],M5,139.020,0.042
south,41,ring_in_data[12],M5,139.692,0.042
south,42,ring_in_data[13],M5,140.316,0.042
south,43,ring_in_data[14],M5,140.988,0.042
south,44,ring_in_data[15],M5,141.612,0.042
south,45,ring_in_data[16],M5,142.284,0.042
south,46,ring_in_data[17],M5,142.908,0.042
south,47,ring_in_data[18],M5,143.580,0.042
south,48,ring_in_data[19],M5,144.252,0.042
south,49,ring_in_data[20],M5,144.876,0.042
south,50,ring_in_data[21],M5,145.548,0.042
south,51,ring_in_data[22],M5,146.172,0.042
south,52,ring_in_data[23],M5,146.844,0.042
south,53,ring_in_data[24],M5,147.468,0.042
south,54,ring_in_data[25],M5,148.140,0.042
south,55,ring_in_data[26],M5,148.764,0.042
south,56,ring_in_data[27],M5,149.436,0.042
south,57,ring_in_data[28],M5,150.108,0.042
south,58,ring_in_data[29],M5,150.732,0.042
south,59,ring_in_data[30],M5,151.404,0.042
south,60,ring_in_data[31],M5,152.028,0.042
south,61,ring_in_data[32],M5,152.700,0.042
south,62,ring_in_data[33],M5,153.324,0.042
south,63,ring_in_data[34],M5,153.996,0.042
south,64,ring_in_data[35],M5,154.620,0.042
south,65,ring_in_data[36],M5,155.292,0.042
south,66,ring_in_data[37],M5,155.964,0.042
south,67,ring_in_data[38],M5,156.588,0.042
south,68,ring_in_data[39],M5,157.260,0.042
south,69,ring_in_data[40],M5,157.884,0.042
south,70,ring_in_data[41],M5,158.556,0.042
south,71,ring_in_data[42],M5,159.180,0.042
south,72,ring_in_data[43],M5,159.852,0.042
south,73,ring_in_data[44],M5,160.476,0.042
south,74,ring_in_data[45],M5,161.148,0.042
south,75,ring_in_data[46],M5,161.820,0.042
south,76,ring_in_data[47],M5,162.444,0.042
south,77,ring_out_valid,M5,163.116,0.042
south,78,ring_out_data[0],M5,163.740,0.042
south,79,ring_out_data[1],M5,164.412,0.042
south,80,scan_in[15],M5,165.036,0.042
south,81,scan_en,M5,165.708,0.042
south,82,scan_out[15],M5,166.332,0.042
south,83,ring_out_data[2],M5,167.004,0.042
south,84,ring_out_data[3],M5,167.676,0.042
south,85,ring_out_data[4],M5,168.300,0.042
south,86,ring_out_data[5],M5,168.972,0.042
south,87,ring_out_data[6],M5,169.596,0.042
south,88,ring_out_data[7],M5,170.268,0.042
south,89,ring_out_data[8],M5,170.892,0.042
south,90,ring_out_data[9],M5,171.564,0.042
south,91,ring_out_data[10],M5,172.236,0.042
south,92,ring_out_data[11],M5,172.860,0.042
south,93,ring_out_data[12],M5,173.532,0.042
south,94,ring_out_data[13],M5,174.156,0.042
south,95,ring_out_data[14],M5,174.828,0.042
south,96,ring_out_data[15],M5,175.452,0.042
south,97,ring_out_data[16],M5,176.124,0.042
south,98,ring_out_data[17],M5,176.748,0.042
south,99,ring_out_data[18],M5,177.420,0.042
south,100,ring_out_data[19],M5,178.092,0.042
south,101,ring_out_data[20],M5,178.716,0.042
south,102,ring_out_data[21],M5,179.388,0.042
south,103,ring_out_data[22],M5,180.012,0.042
south,104,ring_out_data[23],M5,180.684,0.042
south,105,ring_out_data[24],M5,181.308,0.042
south,106,ring_out_data[25],M5,181.980,0.042
south,107,ring_out_data[26],M5,182.604,0.042
south,108,ring_out_data[27],M5,183.276,0.042
south,109,ring_out_data[28],M5,183.948,0.042
south,110,ring_out_data[29],M5,184.572,0.042
south,111,ring_out_data[30],M5,185.244,0.042
south,112,ring_out_data[31],M5,185.868,0.042
south,113,ring_out_data[32],M5,186.540,0.042
south,114,ring_out_data[33],M5,187.164,0.042
south,115,ring_out_data[34],M5,187.836,0.042
south,116,ring_out_data[35],M5,188.460,0.042
south,117,ring_out_data[36],M5,189.132,0.042
south,118,ring_out_data[37],M5,189.804,0.042
south,119,ring_out_data[38],M5,190.428,0.042
south,120,ring_out_data[39],M5,191.100,0.042
south,121,ring_out_data[40],M5,191.724,0.042
south,122,ring_out_data[41],M5,192.396,0.042
south,123,ring_out_data[42],M5,193.020,0.042
south,124,ring_out_data[43],M5,193.692,0.042
south,125,ring_out_data[44],M5,194.316,0.042
south,126,ring_out_data[45],M5,194.988,0.042
south,127,ring_out_data[46],M5,195.660,0.042
south,128,ring_out_data[47],M5,196.284,0.042
south,129,ring_node_id[0],M5,196.956,0.042
south,130,ring_node_id[1],M5,197.580,0.042
south,131,ring_node_id[2],M5,198.252,0.042
south,132,ring_node_id[3],M5,198.876,0.042
south,133,ring_node_id[4],M5,199.548,0.042
south,134,ring_node_id[5],M5,200.172,0.042
south,135,scan_in[12],M5,208.332,0.042
south,136,scan_out[12],M5,209.340,0.042
south,137,scan_in[13],M5,218.556,0.042
south,138,scan_out[13],M5,219.516,0.042
south,139,scan_in[14],M5,228.732,0.042
south,140,scan_out[14],M5,229.740,0.042
