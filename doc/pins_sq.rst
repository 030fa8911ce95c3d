Shader program cache, square derivative: pin table
==================================================

This document is generated from the final layout's DEF by ``make sq-pin-table-doc``
(``scripts/pin_table.py``). Regenerate it after any change to the pins.
The die is 193.860 x 193.860 um with its origin at the southwest corner.
Coordinates are the centres of the pin shapes in microns. The order counts
from 0 along each edge, from south to north on the west and east edges and
from west to east on the north and south edges.

Signal pins
-----------

.. csv-table::
   :header: Edge, Order, Pin, Direction, Layer, X (um), Y (um)
   :widths: 8, 6, 22, 10, 6, 10, 10

   west, 0, ``hdl_valid``, input, M4, 0.042, 3.948
   west, 1, ``hdl_ready``, output, M4, 0.042, 5.532
   west, 2, ``hdl_prefetch``, input, M4, 0.042, 7.164
   west, 3, ``hdl_addr[8]``, input, M4, 0.042, 8.748
   west, 4, ``hdl_addr[9]``, input, M4, 0.042, 10.332
   west, 5, ``hdl_addr[10]``, input, M4, 0.042, 11.916
   west, 6, ``hdl_addr[11]``, input, M4, 0.042, 13.548
   west, 7, ``hdl_addr[12]``, input, M4, 0.042, 15.132
   west, 8, ``hdl_addr[13]``, input, M4, 0.042, 16.716
   west, 9, ``hdl_addr[14]``, input, M4, 0.042, 18.300
   west, 10, ``hdl_addr[15]``, input, M4, 0.042, 19.932
   west, 11, ``hdl_addr[16]``, input, M4, 0.042, 21.516
   west, 12, ``hdl_addr[17]``, input, M4, 0.042, 23.100
   west, 13, ``hdl_addr[18]``, input, M4, 0.042, 24.684
   west, 14, ``hdl_addr[19]``, input, M4, 0.042, 26.316
   west, 15, ``hdl_addr[20]``, input, M4, 0.042, 27.900
   west, 16, ``hdl_addr[21]``, input, M4, 0.042, 29.484
   west, 17, ``hdl_addr[22]``, input, M4, 0.042, 31.068
   west, 18, ``hdl_addr[23]``, input, M4, 0.042, 32.700
   west, 19, ``hdl_addr[24]``, input, M4, 0.042, 34.284
   west, 20, ``hdl_addr[25]``, input, M4, 0.042, 35.868
   west, 21, ``hdl_addr[26]``, input, M4, 0.042, 37.452
   west, 22, ``hdl_addr[27]``, input, M4, 0.042, 39.084
   west, 23, ``hdl_addr[28]``, input, M4, 0.042, 40.668
   west, 24, ``hdl_addr[29]``, input, M4, 0.042, 42.252
   west, 25, ``hdl_addr[30]``, input, M4, 0.042, 43.836
   west, 26, ``hdl_addr[31]``, input, M4, 0.042, 45.468
   west, 27, ``hdl_addr[32]``, input, M4, 0.042, 47.052
   west, 28, ``hdl_addr[33]``, input, M4, 0.042, 48.636
   west, 29, ``hdl_addr[34]``, input, M4, 0.042, 50.268
   west, 30, ``hdl_addr[35]``, input, M4, 0.042, 51.852
   west, 31, ``hdl_addr[36]``, input, M4, 0.042, 53.436
   west, 32, ``hdl_addr[37]``, input, M4, 0.042, 55.020
   west, 33, ``hdl_addr[38]``, input, M4, 0.042, 56.652
   west, 34, ``hdl_addr[39]``, input, M4, 0.042, 58.236
   north, 0, ``upl_req_valid``, input, M5, 3.420, 193.818
   north, 1, ``upl_req_ready``, output, M5, 3.900, 193.818
   north, 2, ``upl_req_addr[8]``, input, M5, 4.380, 193.818
   north, 3, ``upl_req_addr[9]``, input, M5, 4.860, 193.818
   north, 4, ``upl_req_addr[10]``, input, M5, 5.340, 193.818
   north, 5, ``upl_req_addr[11]``, input, M5, 5.820, 193.818
   north, 6, ``upl_req_addr[12]``, input, M5, 6.300, 193.818
   north, 7, ``upl_req_addr[13]``, input, M5, 6.780, 193.818
   north, 8, ``upl_req_addr[14]``, input, M5, 7.260, 193.818
   north, 9, ``upl_req_addr[15]``, input, M5, 7.740, 193.818
   north, 10, ``upl_req_addr[16]``, input, M5, 8.220, 193.818
   north, 11, ``upl_req_addr[17]``, input, M5, 8.700, 193.818
   north, 12, ``upl_req_addr[18]``, input, M5, 9.180, 193.818
   north, 13, ``upl_req_addr[19]``, input, M5, 9.660, 193.818
   north, 14, ``upl_req_addr[20]``, input, M5, 10.140, 193.818
   north, 15, ``upl_req_addr[21]``, input, M5, 10.620, 193.818
   north, 16, ``upl_req_addr[22]``, input, M5, 11.100, 193.818
   north, 17, ``upl_req_addr[23]``, input, M5, 11.580, 193.818
   north, 18, ``upl_req_addr[24]``, input, M5, 12.060, 193.818
   north, 19, ``upl_req_addr[25]``, input, M5, 12.540, 193.818
   north, 20, ``upl_req_addr[26]``, input, M5, 13.020, 193.818
   north, 21, ``upl_req_addr[27]``, input, M5, 13.500, 193.818
   north, 22, ``upl_req_addr[28]``, input, M5, 13.980, 193.818
   north, 23, ``upl_req_addr[29]``, input, M5, 14.460, 193.818
   north, 24, ``upl_req_addr[30]``, input, M5, 14.940, 193.818
   north, 25, ``upl_req_addr[31]``, input, M5, 15.420, 193.818
   north, 26, ``upl_req_addr[32]``, input, M5, 15.900, 193.818
   north, 27, ``upl_req_addr[33]``, input, M5, 16.380, 193.818
   north, 28, ``upl_req_addr[34]``, input, M5, 16.860, 193.818
   north, 29, ``upl_req_addr[35]``, input, M5, 17.340, 193.818
   north, 30, ``upl_req_addr[36]``, input, M5, 17.820, 193.818
   north, 31, ``upl_req_addr[37]``, input, M5, 18.300, 193.818
   north, 32, ``upl_req_addr[38]``, input, M5, 18.780, 193.818
   north, 33, ``upl_req_addr[39]``, input, M5, 19.260, 193.818
   north, 34, ``upl_ack_valid``, input, M5, 19.740, 193.818
   north, 35, ``upl_ack_ready``, output, M5, 20.220, 193.818
   north, 36, ``upl_ack_addr[8]``, input, M5, 20.700, 193.818
   north, 37, ``upl_ack_addr[9]``, input, M5, 21.180, 193.818
   north, 38, ``upl_ack_addr[10]``, input, M5, 21.660, 193.818
   north, 39, ``upl_ack_addr[11]``, input, M5, 22.140, 193.818
   north, 40, ``upl_ack_addr[12]``, input, M5, 22.620, 193.818
   north, 41, ``upl_ack_addr[13]``, input, M5, 23.100, 193.818
   north, 42, ``upl_ack_addr[14]``, input, M5, 23.580, 193.818
   north, 43, ``upl_ack_addr[15]``, input, M5, 24.060, 193.818
   north, 44, ``upl_ack_addr[16]``, input, M5, 24.540, 193.818
   north, 45, ``upl_ack_addr[17]``, input, M5, 25.020, 193.818
   north, 46, ``upl_ack_addr[18]``, input, M5, 25.500, 193.818
   north, 47, ``upl_ack_addr[19]``, input, M5, 25.980, 193.818
   north, 48, ``upl_ack_addr[20]``, input, M5, 26.460, 193.818
   north, 49, ``upl_ack_addr[21]``, input, M5, 26.940, 193.818
   north, 50, ``upl_ack_addr[22]``, input, M5, 27.468, 193.818
   north, 51, ``upl_ack_addr[23]``, input, M5, 27.948, 193.818
   north, 52, ``upl_ack_addr[24]``, input, M5, 28.428, 193.818
   north, 53, ``upl_ack_addr[25]``, input, M5, 28.908, 193.818
   north, 54, ``upl_ack_addr[26]``, input, M5, 29.388, 193.818
   north, 55, ``upl_ack_addr[27]``, input, M5, 29.868, 193.818
   north, 56, ``upl_ack_addr[28]``, input, M5, 30.348, 193.818
   north, 57, ``upl_ack_addr[29]``, input, M5, 30.828, 193.818
   north, 58, ``upl_ack_addr[30]``, input, M5, 31.308, 193.818
   north, 59, ``upl_ack_addr[31]``, input, M5, 31.788, 193.818
   north, 60, ``upl_ack_addr[32]``, input, M5, 32.268, 193.818
   north, 61, ``upl_ack_addr[33]``, input, M5, 32.748, 193.818
   north, 62, ``upl_ack_addr[34]``, input, M5, 33.228, 193.818
   north, 63, ``upl_ack_addr[35]``, input, M5, 33.708, 193.818
   north, 64, ``upl_ack_addr[36]``, input, M5, 34.188, 193.818
   north, 65, ``upl_ack_addr[37]``, input, M5, 34.668, 193.818
   north, 66, ``upl_ack_addr[38]``, input, M5, 35.148, 193.818
   north, 67, ``upl_ack_addr[39]``, input, M5, 35.628, 193.818
   north, 68, ``axi_arvalid``, output, M5, 36.108, 193.818
   north, 69, ``axi_arready``, input, M5, 36.588, 193.818
   north, 70, ``axi_arid[0]``, output, M5, 37.068, 193.818
   north, 71, ``axi_arid[1]``, output, M5, 37.548, 193.818
   north, 72, ``axi_arid[2]``, output, M5, 38.028, 193.818
   north, 73, ``axi_arlen[0]``, output, M5, 38.508, 193.818
   north, 74, ``axi_arlen[1]``, output, M5, 38.988, 193.818
   north, 75, ``axi_arlen[2]``, output, M5, 39.468, 193.818
   north, 76, ``axi_arlen[3]``, output, M5, 39.948, 193.818
   north, 77, ``axi_arlen[4]``, output, M5, 40.428, 193.818
   north, 78, ``axi_arlen[5]``, output, M5, 40.908, 193.818
   north, 79, ``axi_arlen[6]``, output, M5, 41.388, 193.818
   north, 80, ``axi_arlen[7]``, output, M5, 41.868, 193.818
   north, 81, ``axi_arsize[0]``, output, M5, 42.348, 193.818
   north, 82, ``axi_arsize[1]``, output, M5, 42.828, 193.818
   north, 83, ``axi_arsize[2]``, output, M5, 43.308, 193.818
   north, 84, ``axi_arburst[0]``, output, M5, 43.788, 193.818
   north, 85, ``axi_arburst[1]``, output, M5, 44.268, 193.818
   north, 86, ``axi_araddr[0]``, output, M5, 44.748, 193.818
   north, 87, ``axi_araddr[1]``, output, M5, 45.228, 193.818
   north, 88, ``axi_araddr[2]``, output, M5, 45.708, 193.818
   north, 89, ``axi_araddr[3]``, output, M5, 46.188, 193.818
   north, 90, ``axi_araddr[4]``, output, M5, 46.668, 193.818
   north, 91, ``axi_araddr[5]``, output, M5, 47.148, 193.818
   north, 92, ``axi_araddr[6]``, output, M5, 47.628, 193.818
   north, 93, ``axi_araddr[7]``, output, M5, 48.108, 193.818
   north, 94, ``axi_araddr[8]``, output, M5, 48.588, 193.818
   north, 95, ``axi_araddr[9]``, output, M5, 49.068, 193.818
   north, 96, ``axi_araddr[10]``, output, M5, 49.548, 193.818
   north, 97, ``axi_araddr[11]``, output, M5, 50.028, 193.818
   north, 98, ``axi_araddr[12]``, output, M5, 50.508, 193.818
   north, 99, ``axi_araddr[13]``, output, M5, 50.988, 193.818
   north, 100, ``axi_araddr[14]``, output, M5, 51.468, 193.818
   north, 101, ``axi_araddr[15]``, output, M5, 51.948, 193.818
   north, 102, ``axi_araddr[16]``, output, M5, 52.428, 193.818
   north, 103, ``axi_araddr[17]``, output, M5, 52.908, 193.818
   north, 104, ``axi_araddr[18]``, output, M5, 53.388, 193.818
   north, 105, ``axi_araddr[19]``, output, M5, 53.916, 193.818
   north, 106, ``axi_araddr[20]``, output, M5, 54.396, 193.818
   north, 107, ``axi_araddr[21]``, output, M5, 54.876, 193.818
   north, 108, ``axi_araddr[22]``, output, M5, 55.356, 193.818
   north, 109, ``axi_araddr[23]``, output, M5, 55.836, 193.818
   north, 110, ``axi_araddr[24]``, output, M5, 56.316, 193.818
   north, 111, ``axi_araddr[25]``, output, M5, 56.796, 193.818
   north, 112, ``axi_araddr[26]``, output, M5, 57.276, 193.818
   north, 113, ``axi_araddr[27]``, output, M5, 57.756, 193.818
   north, 114, ``axi_araddr[28]``, output, M5, 58.236, 193.818
   north, 115, ``axi_araddr[29]``, output, M5, 58.716, 193.818
   north, 116, ``axi_araddr[30]``, output, M5, 59.196, 193.818
   north, 117, ``axi_araddr[31]``, output, M5, 59.676, 193.818
   north, 118, ``axi_araddr[32]``, output, M5, 60.156, 193.818
   north, 119, ``axi_araddr[33]``, output, M5, 60.636, 193.818
   north, 120, ``axi_araddr[34]``, output, M5, 61.116, 193.818
   north, 121, ``axi_araddr[35]``, output, M5, 61.596, 193.818
   north, 122, ``axi_araddr[36]``, output, M5, 62.076, 193.818
   north, 123, ``axi_araddr[37]``, output, M5, 62.556, 193.818
   north, 124, ``axi_araddr[38]``, output, M5, 63.036, 193.818
   north, 125, ``axi_araddr[39]``, output, M5, 63.516, 193.818
   north, 126, ``axi_rvalid``, input, M5, 63.996, 193.818
   north, 127, ``axi_rready``, output, M5, 64.476, 193.818
   north, 128, ``axi_rid[0]``, input, M5, 64.956, 193.818
   north, 129, ``axi_rid[1]``, input, M5, 65.436, 193.818
   north, 130, ``axi_rid[2]``, input, M5, 65.916, 193.818
   north, 131, ``axi_rresp[0]``, input, M5, 66.396, 193.818
   north, 132, ``axi_rresp[1]``, input, M5, 66.876, 193.818
   north, 133, ``axi_rlast``, input, M5, 67.356, 193.818
   north, 134, ``axi_rdata[0]``, input, M5, 67.836, 193.818
   north, 135, ``axi_rdata[1]``, input, M5, 68.316, 193.818
   north, 136, ``axi_rdata[2]``, input, M5, 68.796, 193.818
   north, 137, ``axi_rdata[3]``, input, M5, 69.276, 193.818
   north, 138, ``axi_rdata[4]``, input, M5, 69.756, 193.818
   north, 139, ``axi_rdata[5]``, input, M5, 70.236, 193.818
   north, 140, ``axi_rdata[6]``, input, M5, 70.716, 193.818
   north, 141, ``axi_rdata[7]``, input, M5, 71.196, 193.818
   north, 142, ``axi_rdata[8]``, input, M5, 71.676, 193.818
   north, 143, ``axi_rdata[9]``, input, M5, 72.156, 193.818
   north, 144, ``axi_rdata[10]``, input, M5, 72.636, 193.818
   north, 145, ``axi_rdata[11]``, input, M5, 73.116, 193.818
   north, 146, ``axi_rdata[12]``, input, M5, 73.596, 193.818
   north, 147, ``axi_rdata[13]``, input, M5, 74.076, 193.818
   north, 148, ``axi_rdata[14]``, input, M5, 74.556, 193.818
   north, 149, ``axi_rdata[15]``, input, M5, 75.036, 193.818
   north, 150, ``axi_rdata[16]``, input, M5, 75.516, 193.818
   north, 151, ``axi_rdata[17]``, input, M5, 75.996, 193.818
   north, 152, ``axi_rdata[18]``, input, M5, 76.476, 193.818
   north, 153, ``axi_rdata[19]``, input, M5, 76.956, 193.818
   north, 154, ``axi_rdata[20]``, input, M5, 77.436, 193.818
   north, 155, ``axi_rdata[21]``, input, M5, 77.916, 193.818
   north, 156, ``axi_rdata[22]``, input, M5, 78.396, 193.818
   north, 157, ``axi_rdata[23]``, input, M5, 78.876, 193.818
   north, 158, ``axi_rdata[24]``, input, M5, 79.356, 193.818
   north, 159, ``axi_rdata[25]``, input, M5, 79.836, 193.818
   north, 160, ``axi_rdata[26]``, input, M5, 80.364, 193.818
   north, 161, ``axi_rdata[27]``, input, M5, 80.844, 193.818
   north, 162, ``axi_rdata[28]``, input, M5, 81.324, 193.818
   north, 163, ``axi_rdata[29]``, input, M5, 81.804, 193.818
   north, 164, ``axi_rdata[30]``, input, M5, 82.284, 193.818
   north, 165, ``axi_rdata[31]``, input, M5, 82.764, 193.818
   north, 166, ``axi_rdata[32]``, input, M5, 83.244, 193.818
   north, 167, ``axi_rdata[33]``, input, M5, 83.724, 193.818
   north, 168, ``axi_rdata[34]``, input, M5, 84.204, 193.818
   north, 169, ``axi_rdata[35]``, input, M5, 84.684, 193.818
   north, 170, ``axi_rdata[36]``, input, M5, 85.164, 193.818
   north, 171, ``axi_rdata[37]``, input, M5, 85.644, 193.818
   north, 172, ``axi_rdata[38]``, input, M5, 86.124, 193.818
   north, 173, ``axi_rdata[39]``, input, M5, 86.604, 193.818
   north, 174, ``axi_rdata[40]``, input, M5, 87.084, 193.818
   north, 175, ``axi_rdata[41]``, input, M5, 87.564, 193.818
   north, 176, ``axi_rdata[42]``, input, M5, 88.044, 193.818
   north, 177, ``axi_rdata[43]``, input, M5, 88.524, 193.818
   north, 178, ``axi_rdata[44]``, input, M5, 89.004, 193.818
   north, 179, ``axi_rdata[45]``, input, M5, 89.484, 193.818
   north, 180, ``axi_rdata[46]``, input, M5, 89.964, 193.818
   north, 181, ``axi_rdata[47]``, input, M5, 90.444, 193.818
   north, 182, ``axi_rdata[48]``, input, M5, 90.924, 193.818
   north, 183, ``axi_rdata[49]``, input, M5, 91.404, 193.818
   north, 184, ``axi_rdata[50]``, input, M5, 91.884, 193.818
   north, 185, ``axi_rdata[51]``, input, M5, 92.364, 193.818
   north, 186, ``axi_rdata[52]``, input, M5, 92.844, 193.818
   north, 187, ``axi_rdata[53]``, input, M5, 93.324, 193.818
   north, 188, ``axi_rdata[54]``, input, M5, 93.804, 193.818
   north, 189, ``axi_rdata[55]``, input, M5, 94.284, 193.818
   north, 190, ``axi_rdata[56]``, input, M5, 94.764, 193.818
   north, 191, ``axi_rdata[57]``, input, M5, 95.244, 193.818
   north, 192, ``axi_rdata[58]``, input, M5, 95.724, 193.818
   north, 193, ``axi_rdata[59]``, input, M5, 96.204, 193.818
   north, 194, ``axi_rdata[60]``, input, M5, 96.684, 193.818
   north, 195, ``axi_rdata[61]``, input, M5, 97.164, 193.818
   north, 196, ``axi_rdata[62]``, input, M5, 97.644, 193.818
   north, 197, ``axi_rdata[63]``, input, M5, 98.124, 193.818
   north, 198, ``axi_rdata[64]``, input, M5, 98.604, 193.818
   north, 199, ``axi_rdata[65]``, input, M5, 99.084, 193.818
   north, 200, ``axi_rdata[66]``, input, M5, 99.564, 193.818
   north, 201, ``axi_rdata[67]``, input, M5, 100.044, 193.818
   north, 202, ``axi_rdata[68]``, input, M5, 100.524, 193.818
   north, 203, ``axi_rdata[69]``, input, M5, 101.004, 193.818
   north, 204, ``axi_rdata[70]``, input, M5, 101.484, 193.818
   north, 205, ``axi_rdata[71]``, input, M5, 101.964, 193.818
   north, 206, ``axi_rdata[72]``, input, M5, 102.444, 193.818
   north, 207, ``axi_rdata[73]``, input, M5, 102.924, 193.818
   north, 208, ``axi_rdata[74]``, input, M5, 103.404, 193.818
   north, 209, ``axi_rdata[75]``, input, M5, 103.884, 193.818
   north, 210, ``axi_rdata[76]``, input, M5, 104.364, 193.818
   north, 211, ``axi_rdata[77]``, input, M5, 104.844, 193.818
   north, 212, ``axi_rdata[78]``, input, M5, 105.324, 193.818
   north, 213, ``axi_rdata[79]``, input, M5, 105.804, 193.818
   north, 214, ``axi_rdata[80]``, input, M5, 106.284, 193.818
   north, 215, ``axi_rdata[81]``, input, M5, 106.812, 193.818
   north, 216, ``axi_rdata[82]``, input, M5, 107.292, 193.818
   north, 217, ``axi_rdata[83]``, input, M5, 107.772, 193.818
   north, 218, ``axi_rdata[84]``, input, M5, 108.252, 193.818
   north, 219, ``axi_rdata[85]``, input, M5, 108.732, 193.818
   north, 220, ``axi_rdata[86]``, input, M5, 109.212, 193.818
   north, 221, ``axi_rdata[87]``, input, M5, 109.692, 193.818
   north, 222, ``axi_rdata[88]``, input, M5, 110.172, 193.818
   north, 223, ``axi_rdata[89]``, input, M5, 110.652, 193.818
   north, 224, ``axi_rdata[90]``, input, M5, 111.132, 193.818
   north, 225, ``axi_rdata[91]``, input, M5, 111.612, 193.818
   north, 226, ``axi_rdata[92]``, input, M5, 112.092, 193.818
   north, 227, ``axi_rdata[93]``, input, M5, 112.572, 193.818
   north, 228, ``axi_rdata[94]``, input, M5, 113.052, 193.818
   north, 229, ``axi_rdata[95]``, input, M5, 113.532, 193.818
   north, 230, ``axi_rdata[96]``, input, M5, 114.012, 193.818
   north, 231, ``axi_rdata[97]``, input, M5, 114.492, 193.818
   north, 232, ``axi_rdata[98]``, input, M5, 114.972, 193.818
   north, 233, ``axi_rdata[99]``, input, M5, 115.452, 193.818
   north, 234, ``axi_rdata[100]``, input, M5, 115.932, 193.818
   north, 235, ``axi_rdata[101]``, input, M5, 116.412, 193.818
   north, 236, ``axi_rdata[102]``, input, M5, 116.892, 193.818
   north, 237, ``axi_rdata[103]``, input, M5, 117.372, 193.818
   north, 238, ``axi_rdata[104]``, input, M5, 117.852, 193.818
   north, 239, ``axi_rdata[105]``, input, M5, 118.332, 193.818
   north, 240, ``axi_rdata[106]``, input, M5, 118.812, 193.818
   north, 241, ``axi_rdata[107]``, input, M5, 119.292, 193.818
   north, 242, ``axi_rdata[108]``, input, M5, 119.772, 193.818
   north, 243, ``axi_rdata[109]``, input, M5, 120.252, 193.818
   north, 244, ``axi_rdata[110]``, input, M5, 120.732, 193.818
   north, 245, ``axi_rdata[111]``, input, M5, 121.212, 193.818
   north, 246, ``axi_rdata[112]``, input, M5, 121.692, 193.818
   north, 247, ``axi_rdata[113]``, input, M5, 122.172, 193.818
   north, 248, ``axi_rdata[114]``, input, M5, 122.652, 193.818
   north, 249, ``axi_rdata[115]``, input, M5, 123.132, 193.818
   north, 250, ``axi_rdata[116]``, input, M5, 123.612, 193.818
   north, 251, ``axi_rdata[117]``, input, M5, 124.092, 193.818
   north, 252, ``axi_rdata[118]``, input, M5, 124.572, 193.818
   north, 253, ``axi_rdata[119]``, input, M5, 125.052, 193.818
   north, 254, ``axi_rdata[120]``, input, M5, 125.532, 193.818
   north, 255, ``axi_rdata[121]``, input, M5, 126.012, 193.818
   north, 256, ``axi_rdata[122]``, input, M5, 126.492, 193.818
   north, 257, ``axi_rdata[123]``, input, M5, 126.972, 193.818
   north, 258, ``axi_rdata[124]``, input, M5, 127.452, 193.818
   north, 259, ``axi_rdata[125]``, input, M5, 127.932, 193.818
   north, 260, ``axi_rdata[126]``, input, M5, 128.412, 193.818
   north, 261, ``axi_rdata[127]``, input, M5, 128.892, 193.818
   north, 262, ``axi_rdata[128]``, input, M5, 129.372, 193.818
   north, 263, ``axi_rdata[129]``, input, M5, 129.852, 193.818
   north, 264, ``axi_rdata[130]``, input, M5, 130.332, 193.818
   north, 265, ``axi_rdata[131]``, input, M5, 130.812, 193.818
   north, 266, ``axi_rdata[132]``, input, M5, 131.292, 193.818
   north, 267, ``axi_rdata[133]``, input, M5, 131.772, 193.818
   north, 268, ``axi_rdata[134]``, input, M5, 132.252, 193.818
   north, 269, ``axi_rdata[135]``, input, M5, 132.732, 193.818
   north, 270, ``axi_rdata[136]``, input, M5, 133.260, 193.818
   north, 271, ``axi_rdata[137]``, input, M5, 133.740, 193.818
   north, 272, ``axi_rdata[138]``, input, M5, 134.220, 193.818
   north, 273, ``axi_rdata[139]``, input, M5, 134.700, 193.818
   north, 274, ``axi_rdata[140]``, input, M5, 135.180, 193.818
   north, 275, ``axi_rdata[141]``, input, M5, 135.660, 193.818
   north, 276, ``axi_rdata[142]``, input, M5, 136.140, 193.818
   north, 277, ``axi_rdata[143]``, input, M5, 136.620, 193.818
   north, 278, ``axi_rdata[144]``, input, M5, 137.100, 193.818
   north, 279, ``axi_rdata[145]``, input, M5, 137.580, 193.818
   north, 280, ``axi_rdata[146]``, input, M5, 138.060, 193.818
   north, 281, ``axi_rdata[147]``, input, M5, 138.540, 193.818
   north, 282, ``axi_rdata[148]``, input, M5, 139.020, 193.818
   north, 283, ``axi_rdata[149]``, input, M5, 139.500, 193.818
   north, 284, ``axi_rdata[150]``, input, M5, 139.980, 193.818
   north, 285, ``axi_rdata[151]``, input, M5, 140.460, 193.818
   north, 286, ``axi_rdata[152]``, input, M5, 140.940, 193.818
   north, 287, ``axi_rdata[153]``, input, M5, 141.420, 193.818
   north, 288, ``axi_rdata[154]``, input, M5, 141.900, 193.818
   north, 289, ``axi_rdata[155]``, input, M5, 142.380, 193.818
   north, 290, ``axi_rdata[156]``, input, M5, 142.860, 193.818
   north, 291, ``axi_rdata[157]``, input, M5, 143.340, 193.818
   north, 292, ``axi_rdata[158]``, input, M5, 143.820, 193.818
   north, 293, ``axi_rdata[159]``, input, M5, 144.300, 193.818
   north, 294, ``axi_rdata[160]``, input, M5, 144.780, 193.818
   north, 295, ``axi_rdata[161]``, input, M5, 145.260, 193.818
   north, 296, ``axi_rdata[162]``, input, M5, 145.740, 193.818
   north, 297, ``axi_rdata[163]``, input, M5, 146.220, 193.818
   north, 298, ``axi_rdata[164]``, input, M5, 146.700, 193.818
   north, 299, ``axi_rdata[165]``, input, M5, 147.180, 193.818
   north, 300, ``axi_rdata[166]``, input, M5, 147.660, 193.818
   north, 301, ``axi_rdata[167]``, input, M5, 148.140, 193.818
   north, 302, ``axi_rdata[168]``, input, M5, 148.620, 193.818
   north, 303, ``axi_rdata[169]``, input, M5, 149.100, 193.818
   north, 304, ``axi_rdata[170]``, input, M5, 149.580, 193.818
   north, 305, ``axi_rdata[171]``, input, M5, 150.060, 193.818
   north, 306, ``axi_rdata[172]``, input, M5, 150.540, 193.818
   north, 307, ``axi_rdata[173]``, input, M5, 151.020, 193.818
   north, 308, ``axi_rdata[174]``, input, M5, 151.500, 193.818
   north, 309, ``axi_rdata[175]``, input, M5, 151.980, 193.818
   north, 310, ``axi_rdata[176]``, input, M5, 152.460, 193.818
   north, 311, ``axi_rdata[177]``, input, M5, 152.940, 193.818
   north, 312, ``axi_rdata[178]``, input, M5, 153.420, 193.818
   north, 313, ``axi_rdata[179]``, input, M5, 153.900, 193.818
   north, 314, ``axi_rdata[180]``, input, M5, 154.380, 193.818
   north, 315, ``axi_rdata[181]``, input, M5, 154.860, 193.818
   north, 316, ``axi_rdata[182]``, input, M5, 155.340, 193.818
   north, 317, ``axi_rdata[183]``, input, M5, 155.820, 193.818
   north, 318, ``axi_rdata[184]``, input, M5, 156.300, 193.818
   north, 319, ``axi_rdata[185]``, input, M5, 156.780, 193.818
   north, 320, ``axi_rdata[186]``, input, M5, 157.260, 193.818
   north, 321, ``axi_rdata[187]``, input, M5, 157.740, 193.818
   north, 322, ``axi_rdata[188]``, input, M5, 158.220, 193.818
   north, 323, ``axi_rdata[189]``, input, M5, 158.700, 193.818
   north, 324, ``axi_rdata[190]``, input, M5, 159.180, 193.818
   north, 325, ``axi_rdata[191]``, input, M5, 159.708, 193.818
   north, 326, ``axi_rdata[192]``, input, M5, 160.188, 193.818
   north, 327, ``axi_rdata[193]``, input, M5, 160.668, 193.818
   north, 328, ``axi_rdata[194]``, input, M5, 161.148, 193.818
   north, 329, ``axi_rdata[195]``, input, M5, 161.628, 193.818
   north, 330, ``axi_rdata[196]``, input, M5, 162.108, 193.818
   north, 331, ``axi_rdata[197]``, input, M5, 162.588, 193.818
   north, 332, ``axi_rdata[198]``, input, M5, 163.068, 193.818
   north, 333, ``axi_rdata[199]``, input, M5, 163.548, 193.818
   north, 334, ``axi_rdata[200]``, input, M5, 164.028, 193.818
   north, 335, ``axi_rdata[201]``, input, M5, 164.508, 193.818
   north, 336, ``axi_rdata[202]``, input, M5, 164.988, 193.818
   north, 337, ``axi_rdata[203]``, input, M5, 165.468, 193.818
   north, 338, ``axi_rdata[204]``, input, M5, 165.948, 193.818
   north, 339, ``axi_rdata[205]``, input, M5, 166.428, 193.818
   north, 340, ``axi_rdata[206]``, input, M5, 166.908, 193.818
   north, 341, ``axi_rdata[207]``, input, M5, 167.388, 193.818
   north, 342, ``axi_rdata[208]``, input, M5, 167.868, 193.818
   north, 343, ``axi_rdata[209]``, input, M5, 168.348, 193.818
   north, 344, ``axi_rdata[210]``, input, M5, 168.828, 193.818
   north, 345, ``axi_rdata[211]``, input, M5, 169.308, 193.818
   north, 346, ``axi_rdata[212]``, input, M5, 169.788, 193.818
   north, 347, ``axi_rdata[213]``, input, M5, 170.268, 193.818
   north, 348, ``axi_rdata[214]``, input, M5, 170.748, 193.818
   north, 349, ``axi_rdata[215]``, input, M5, 171.228, 193.818
   north, 350, ``axi_rdata[216]``, input, M5, 171.708, 193.818
   north, 351, ``axi_rdata[217]``, input, M5, 172.188, 193.818
   north, 352, ``axi_rdata[218]``, input, M5, 172.668, 193.818
   north, 353, ``axi_rdata[219]``, input, M5, 173.148, 193.818
   north, 354, ``axi_rdata[220]``, input, M5, 173.628, 193.818
   north, 355, ``axi_rdata[221]``, input, M5, 174.108, 193.818
   north, 356, ``axi_rdata[222]``, input, M5, 174.588, 193.818
   north, 357, ``axi_rdata[223]``, input, M5, 175.068, 193.818
   north, 358, ``axi_rdata[224]``, input, M5, 175.548, 193.818
   north, 359, ``axi_rdata[225]``, input, M5, 176.028, 193.818
   north, 360, ``axi_rdata[226]``, input, M5, 176.508, 193.818
   north, 361, ``axi_rdata[227]``, input, M5, 176.988, 193.818
   north, 362, ``axi_rdata[228]``, input, M5, 177.468, 193.818
   north, 363, ``axi_rdata[229]``, input, M5, 177.948, 193.818
   north, 364, ``axi_rdata[230]``, input, M5, 178.428, 193.818
   north, 365, ``axi_rdata[231]``, input, M5, 178.908, 193.818
   north, 366, ``axi_rdata[232]``, input, M5, 179.388, 193.818
   north, 367, ``axi_rdata[233]``, input, M5, 179.868, 193.818
   north, 368, ``axi_rdata[234]``, input, M5, 180.348, 193.818
   north, 369, ``axi_rdata[235]``, input, M5, 180.828, 193.818
   north, 370, ``axi_rdata[236]``, input, M5, 181.308, 193.818
   north, 371, ``axi_rdata[237]``, input, M5, 181.788, 193.818
   north, 372, ``axi_rdata[238]``, input, M5, 182.268, 193.818
   north, 373, ``axi_rdata[239]``, input, M5, 182.748, 193.818
   north, 374, ``axi_rdata[240]``, input, M5, 183.228, 193.818
   north, 375, ``axi_rdata[241]``, input, M5, 183.708, 193.818
   north, 376, ``axi_rdata[242]``, input, M5, 184.188, 193.818
   north, 377, ``axi_rdata[243]``, input, M5, 184.668, 193.818
   north, 378, ``axi_rdata[244]``, input, M5, 185.148, 193.818
   north, 379, ``axi_rdata[245]``, input, M5, 185.628, 193.818
   north, 380, ``axi_rdata[246]``, input, M5, 186.156, 193.818
   north, 381, ``axi_rdata[247]``, input, M5, 186.636, 193.818
   north, 382, ``axi_rdata[248]``, input, M5, 187.116, 193.818
   north, 383, ``axi_rdata[249]``, input, M5, 187.596, 193.818
   north, 384, ``axi_rdata[250]``, input, M5, 188.076, 193.818
   north, 385, ``axi_rdata[251]``, input, M5, 188.556, 193.818
   north, 386, ``axi_rdata[252]``, input, M5, 189.036, 193.818
   north, 387, ``axi_rdata[253]``, input, M5, 189.516, 193.818
   north, 388, ``axi_rdata[254]``, input, M5, 189.996, 193.818
   north, 389, ``axi_rdata[255]``, input, M5, 190.476, 193.818
   east, 0, ``ret_valid``, input, M4, 193.818, 3.708
   east, 1, ``ret_ready``, output, M4, 193.818, 4.812
   east, 2, ``ret_entry[0]``, input, M4, 193.818, 5.916
   east, 3, ``ret_entry[1]``, input, M4, 193.818, 7.020
   east, 4, ``ret_entry[2]``, input, M4, 193.818, 8.124
   east, 5, ``ret_entry[3]``, input, M4, 193.818, 9.228
   east, 6, ``ret_entry[4]``, input, M4, 193.818, 10.332
   east, 7, ``ret_entry[5]``, input, M4, 193.818, 11.388
   east, 8, ``ret_entry[6]``, input, M4, 193.818, 12.492
   east, 9, ``ret_entry[7]``, input, M4, 193.818, 13.596
   east, 10, ``dsp_valid``, output, M4, 193.818, 15.420
   east, 11, ``dsp_ready``, input, M4, 193.818, 15.948
   east, 12, ``dsp_last``, output, M4, 193.818, 16.476
   east, 13, ``dsp_error``, output, M4, 193.818, 17.004
   east, 14, ``dsp_entry[0]``, output, M4, 193.818, 17.532
   east, 15, ``dsp_entry[1]``, output, M4, 193.818, 18.060
   east, 16, ``dsp_entry[2]``, output, M4, 193.818, 18.588
   east, 17, ``dsp_entry[3]``, output, M4, 193.818, 19.116
   east, 18, ``dsp_entry[4]``, output, M4, 193.818, 19.644
   east, 19, ``dsp_entry[5]``, output, M4, 193.818, 20.172
   east, 20, ``dsp_entry[6]``, output, M4, 193.818, 20.700
   east, 21, ``dsp_entry[7]``, output, M4, 193.818, 21.228
   east, 22, ``dsp_header[0]``, output, M4, 193.818, 21.756
   east, 23, ``dsp_header[1]``, output, M4, 193.818, 22.284
   east, 24, ``dsp_header[2]``, output, M4, 193.818, 22.812
   east, 25, ``dsp_header[3]``, output, M4, 193.818, 23.340
   east, 26, ``dsp_header[4]``, output, M4, 193.818, 23.868
   east, 27, ``dsp_header[5]``, output, M4, 193.818, 24.396
   east, 28, ``dsp_header[6]``, output, M4, 193.818, 24.924
   east, 29, ``dsp_header[7]``, output, M4, 193.818, 25.452
   east, 30, ``dsp_header[8]``, output, M4, 193.818, 25.980
   east, 31, ``dsp_header[9]``, output, M4, 193.818, 26.508
   east, 32, ``dsp_header[10]``, output, M4, 193.818, 27.036
   east, 33, ``dsp_header[11]``, output, M4, 193.818, 27.564
   east, 34, ``dsp_header[12]``, output, M4, 193.818, 28.092
   east, 35, ``dsp_header[13]``, output, M4, 193.818, 28.620
   east, 36, ``dsp_header[14]``, output, M4, 193.818, 29.148
   east, 37, ``dsp_header[15]``, output, M4, 193.818, 29.724
   east, 38, ``dsp_header[16]``, output, M4, 193.818, 30.252
   east, 39, ``dsp_header[17]``, output, M4, 193.818, 30.780
   east, 40, ``dsp_header[18]``, output, M4, 193.818, 31.308
   east, 41, ``dsp_header[19]``, output, M4, 193.818, 31.836
   east, 42, ``dsp_header[20]``, output, M4, 193.818, 32.364
   east, 43, ``dsp_header[21]``, output, M4, 193.818, 32.892
   east, 44, ``dsp_header[22]``, output, M4, 193.818, 33.420
   east, 45, ``dsp_header[23]``, output, M4, 193.818, 33.948
   east, 46, ``dsp_header[24]``, output, M4, 193.818, 34.476
   east, 47, ``dsp_header[25]``, output, M4, 193.818, 35.004
   east, 48, ``dsp_header[26]``, output, M4, 193.818, 35.532
   east, 49, ``dsp_header[27]``, output, M4, 193.818, 36.060
   east, 50, ``dsp_header[28]``, output, M4, 193.818, 36.588
   east, 51, ``dsp_header[29]``, output, M4, 193.818, 37.116
   east, 52, ``dsp_header[30]``, output, M4, 193.818, 37.644
   east, 53, ``dsp_header[31]``, output, M4, 193.818, 38.172
   east, 54, ``dsp_header[32]``, output, M4, 193.818, 38.700
   east, 55, ``dsp_header[33]``, output, M4, 193.818, 39.228
   east, 56, ``dsp_header[34]``, output, M4, 193.818, 39.756
   east, 57, ``dsp_header[35]``, output, M4, 193.818, 40.284
   east, 58, ``dsp_header[36]``, output, M4, 193.818, 40.812
   east, 59, ``dsp_header[37]``, output, M4, 193.818, 41.340
   east, 60, ``dsp_header[38]``, output, M4, 193.818, 41.868
   east, 61, ``dsp_header[39]``, output, M4, 193.818, 42.396
   east, 62, ``dsp_header[40]``, output, M4, 193.818, 42.924
   east, 63, ``dsp_header[41]``, output, M4, 193.818, 43.452
   east, 64, ``dsp_header[42]``, output, M4, 193.818, 43.980
   east, 65, ``dsp_header[43]``, output, M4, 193.818, 44.508
   east, 66, ``dsp_header[44]``, output, M4, 193.818, 45.036
   east, 67, ``dsp_header[45]``, output, M4, 193.818, 45.564
   east, 68, ``dsp_header[46]``, output, M4, 193.818, 46.092
   east, 69, ``dsp_header[47]``, output, M4, 193.818, 46.620
   east, 70, ``dsp_header[48]``, output, M4, 193.818, 47.148
   east, 71, ``dsp_header[49]``, output, M4, 193.818, 47.676
   east, 72, ``dsp_header[50]``, output, M4, 193.818, 48.204
   east, 73, ``dsp_header[51]``, output, M4, 193.818, 48.732
   east, 74, ``dsp_header[52]``, output, M4, 193.818, 49.260
   east, 75, ``dsp_header[53]``, output, M4, 193.818, 49.788
   east, 76, ``dsp_header[54]``, output, M4, 193.818, 50.316
   east, 77, ``dsp_header[55]``, output, M4, 193.818, 50.844
   east, 78, ``dsp_header[56]``, output, M4, 193.818, 51.372
   east, 79, ``dsp_header[57]``, output, M4, 193.818, 51.900
   east, 80, ``dsp_header[58]``, output, M4, 193.818, 52.428
   east, 81, ``dsp_header[59]``, output, M4, 193.818, 52.956
   east, 82, ``dsp_header[60]``, output, M4, 193.818, 53.484
   east, 83, ``dsp_header[61]``, output, M4, 193.818, 54.012
   east, 84, ``dsp_header[62]``, output, M4, 193.818, 54.540
   east, 85, ``dsp_header[63]``, output, M4, 193.818, 55.068
   east, 86, ``dsp_data[0]``, output, M4, 193.818, 55.596
   east, 87, ``dsp_data[1]``, output, M4, 193.818, 56.124
   east, 88, ``dsp_data[2]``, output, M4, 193.818, 56.652
   east, 89, ``dsp_data[3]``, output, M4, 193.818, 57.180
   east, 90, ``dsp_data[4]``, output, M4, 193.818, 57.708
   east, 91, ``dsp_data[5]``, output, M4, 193.818, 58.236
   east, 92, ``dsp_data[6]``, output, M4, 193.818, 58.764
   east, 93, ``dsp_data[7]``, output, M4, 193.818, 59.292
   east, 94, ``dsp_data[8]``, output, M4, 193.818, 59.820
   east, 95, ``dsp_data[9]``, output, M4, 193.818, 60.348
   east, 96, ``dsp_data[10]``, output, M4, 193.818, 60.876
   east, 97, ``dsp_data[11]``, output, M4, 193.818, 61.404
   east, 98, ``dsp_data[12]``, output, M4, 193.818, 61.932
   east, 99, ``dsp_data[13]``, output, M4, 193.818, 62.460
   east, 100, ``dsp_data[14]``, output, M4, 193.818, 62.988
   east, 101, ``dsp_data[15]``, output, M4, 193.818, 63.516
   east, 102, ``dsp_data[16]``, output, M4, 193.818, 64.092
   east, 103, ``dsp_data[17]``, output, M4, 193.818, 64.620
   east, 104, ``dsp_data[18]``, output, M4, 193.818, 65.148
   east, 105, ``dsp_data[19]``, output, M4, 193.818, 65.676
   east, 106, ``dsp_data[20]``, output, M4, 193.818, 66.204
   east, 107, ``dsp_data[21]``, output, M4, 193.818, 66.732
   east, 108, ``dsp_data[22]``, output, M4, 193.818, 67.260
   east, 109, ``dsp_data[23]``, output, M4, 193.818, 67.788
   east, 110, ``dsp_data[24]``, output, M4, 193.818, 68.316
   east, 111, ``dsp_data[25]``, output, M4, 193.818, 68.844
   east, 112, ``dsp_data[26]``, output, M4, 193.818, 69.372
   east, 113, ``dsp_data[27]``, output, M4, 193.818, 69.900
   east, 114, ``dsp_data[28]``, output, M4, 193.818, 70.428
   east, 115, ``dsp_data[29]``, output, M4, 193.818, 70.956
   east, 116, ``dsp_data[30]``, output, M4, 193.818, 71.484
   east, 117, ``dsp_data[31]``, output, M4, 193.818, 72.012
   east, 118, ``dsp_data[32]``, output, M4, 193.818, 72.540
   east, 119, ``dsp_data[33]``, output, M4, 193.818, 73.068
   east, 120, ``dsp_data[34]``, output, M4, 193.818, 73.596
   east, 121, ``dsp_data[35]``, output, M4, 193.818, 74.124
   east, 122, ``dsp_data[36]``, output, M4, 193.818, 74.652
   east, 123, ``dsp_data[37]``, output, M4, 193.818, 75.180
   east, 124, ``dsp_data[38]``, output, M4, 193.818, 75.708
   east, 125, ``dsp_data[39]``, output, M4, 193.818, 76.236
   east, 126, ``dsp_data[40]``, output, M4, 193.818, 76.764
   east, 127, ``dsp_data[41]``, output, M4, 193.818, 77.292
   east, 128, ``dsp_data[42]``, output, M4, 193.818, 77.820
   east, 129, ``dsp_data[43]``, output, M4, 193.818, 78.348
   east, 130, ``dsp_data[44]``, output, M4, 193.818, 78.876
   east, 131, ``dsp_data[45]``, output, M4, 193.818, 79.404
   east, 132, ``dsp_data[46]``, output, M4, 193.818, 79.932
   east, 133, ``dsp_data[47]``, output, M4, 193.818, 80.460
   east, 134, ``dsp_data[48]``, output, M4, 193.818, 80.988
   east, 135, ``dsp_data[49]``, output, M4, 193.818, 81.516
   east, 136, ``dsp_data[50]``, output, M4, 193.818, 82.044
   east, 137, ``dsp_data[51]``, output, M4, 193.818, 82.572
   east, 138, ``dsp_data[52]``, output, M4, 193.818, 83.100
   east, 139, ``dsp_data[53]``, output, M4, 193.818, 83.628
   east, 140, ``dsp_data[54]``, output, M4, 193.818, 84.156
   east, 141, ``dsp_data[55]``, output, M4, 193.818, 84.684
   east, 142, ``dsp_data[56]``, output, M4, 193.818, 85.212
   east, 143, ``dsp_data[57]``, output, M4, 193.818, 85.740
   east, 144, ``dsp_data[58]``, output, M4, 193.818, 86.268
   east, 145, ``dsp_data[59]``, output, M4, 193.818, 86.796
   east, 146, ``dsp_data[60]``, output, M4, 193.818, 87.324
   east, 147, ``dsp_data[61]``, output, M4, 193.818, 87.852
   east, 148, ``dsp_data[62]``, output, M4, 193.818, 88.380
   east, 149, ``dsp_data[63]``, output, M4, 193.818, 88.908
   east, 150, ``dsp_data[64]``, output, M4, 193.818, 89.436
   east, 151, ``dsp_data[65]``, output, M4, 193.818, 89.964
   east, 152, ``dsp_data[66]``, output, M4, 193.818, 90.492
   east, 153, ``dsp_data[67]``, output, M4, 193.818, 91.020
   east, 154, ``dsp_data[68]``, output, M4, 193.818, 91.548
   east, 155, ``dsp_data[69]``, output, M4, 193.818, 92.076
   east, 156, ``dsp_data[70]``, output, M4, 193.818, 92.604
   east, 157, ``dsp_data[71]``, output, M4, 193.818, 93.132
   east, 158, ``dsp_data[72]``, output, M4, 193.818, 93.660
   east, 159, ``dsp_data[73]``, output, M4, 193.818, 94.188
   east, 160, ``dsp_data[74]``, output, M4, 193.818, 94.716
   east, 161, ``dsp_data[75]``, output, M4, 193.818, 95.244
   east, 162, ``dsp_data[76]``, output, M4, 193.818, 95.772
   east, 163, ``dsp_data[77]``, output, M4, 193.818, 96.300
   east, 164, ``dsp_data[78]``, output, M4, 193.818, 96.828
   east, 165, ``dsp_data[79]``, output, M4, 193.818, 97.356
   east, 166, ``dsp_data[80]``, output, M4, 193.818, 97.884
   east, 167, ``dsp_data[81]``, output, M4, 193.818, 98.460
   east, 168, ``dsp_data[82]``, output, M4, 193.818, 98.988
   east, 169, ``dsp_data[83]``, output, M4, 193.818, 99.516
   east, 170, ``dsp_data[84]``, output, M4, 193.818, 100.044
   east, 171, ``dsp_data[85]``, output, M4, 193.818, 100.572
   east, 172, ``dsp_data[86]``, output, M4, 193.818, 101.100
   east, 173, ``dsp_data[87]``, output, M4, 193.818, 101.628
   east, 174, ``dsp_data[88]``, output, M4, 193.818, 102.156
   east, 175, ``dsp_data[89]``, output, M4, 193.818, 102.684
   east, 176, ``dsp_data[90]``, output, M4, 193.818, 103.212
   east, 177, ``dsp_data[91]``, output, M4, 193.818, 103.740
   east, 178, ``dsp_data[92]``, output, M4, 193.818, 104.268
   east, 179, ``dsp_data[93]``, output, M4, 193.818, 104.796
   east, 180, ``dsp_data[94]``, output, M4, 193.818, 105.324
   east, 181, ``dsp_data[95]``, output, M4, 193.818, 105.852
   east, 182, ``dsp_data[96]``, output, M4, 193.818, 106.380
   east, 183, ``dsp_data[97]``, output, M4, 193.818, 106.908
   east, 184, ``dsp_data[98]``, output, M4, 193.818, 107.436
   east, 185, ``dsp_data[99]``, output, M4, 193.818, 107.964
   east, 186, ``dsp_data[100]``, output, M4, 193.818, 108.492
   east, 187, ``dsp_data[101]``, output, M4, 193.818, 109.020
   east, 188, ``dsp_data[102]``, output, M4, 193.818, 109.548
   east, 189, ``dsp_data[103]``, output, M4, 193.818, 110.076
   east, 190, ``dsp_data[104]``, output, M4, 193.818, 110.604
   east, 191, ``dsp_data[105]``, output, M4, 193.818, 111.132
   east, 192, ``dsp_data[106]``, output, M4, 193.818, 111.660
   east, 193, ``dsp_data[107]``, output, M4, 193.818, 112.188
   east, 194, ``dsp_data[108]``, output, M4, 193.818, 112.716
   east, 195, ``dsp_data[109]``, output, M4, 193.818, 113.244
   east, 196, ``dsp_data[110]``, output, M4, 193.818, 113.772
   east, 197, ``dsp_data[111]``, output, M4, 193.818, 114.300
   east, 198, ``dsp_data[112]``, output, M4, 193.818, 114.828
   east, 199, ``dsp_data[113]``, output, M4, 193.818, 115.356
   east, 200, ``dsp_data[114]``, output, M4, 193.818, 115.884
   east, 201, ``dsp_data[115]``, output, M4, 193.818, 116.412
   east, 202, ``dsp_data[116]``, output, M4, 193.818, 116.940
   east, 203, ``dsp_data[117]``, output, M4, 193.818, 117.468
   east, 204, ``dsp_data[118]``, output, M4, 193.818, 117.996
   east, 205, ``dsp_data[119]``, output, M4, 193.818, 118.524
   east, 206, ``dsp_data[120]``, output, M4, 193.818, 119.052
   east, 207, ``dsp_data[121]``, output, M4, 193.818, 119.580
   east, 208, ``dsp_data[122]``, output, M4, 193.818, 120.108
   east, 209, ``dsp_data[123]``, output, M4, 193.818, 120.636
   east, 210, ``dsp_data[124]``, output, M4, 193.818, 121.164
   east, 211, ``dsp_data[125]``, output, M4, 193.818, 121.692
   east, 212, ``dsp_data[126]``, output, M4, 193.818, 122.220
   east, 213, ``dsp_data[127]``, output, M4, 193.818, 122.748
   east, 214, ``dsp_data[128]``, output, M4, 193.818, 123.276
   east, 215, ``dsp_data[129]``, output, M4, 193.818, 123.804
   east, 216, ``dsp_data[130]``, output, M4, 193.818, 124.332
   east, 217, ``dsp_data[131]``, output, M4, 193.818, 124.860
   east, 218, ``dsp_data[132]``, output, M4, 193.818, 125.388
   east, 219, ``dsp_data[133]``, output, M4, 193.818, 125.916
   east, 220, ``dsp_data[134]``, output, M4, 193.818, 126.444
   east, 221, ``dsp_data[135]``, output, M4, 193.818, 126.972
   east, 222, ``dsp_data[136]``, output, M4, 193.818, 127.500
   east, 223, ``dsp_data[137]``, output, M4, 193.818, 128.028
   east, 224, ``dsp_data[138]``, output, M4, 193.818, 128.556
   east, 225, ``dsp_data[139]``, output, M4, 193.818, 129.084
   east, 226, ``dsp_data[140]``, output, M4, 193.818, 129.612
   east, 227, ``dsp_data[141]``, output, M4, 193.818, 130.140
   east, 228, ``dsp_data[142]``, output, M4, 193.818, 130.668
   east, 229, ``dsp_data[143]``, output, M4, 193.818, 131.196
   east, 230, ``dsp_data[144]``, output, M4, 193.818, 131.724
   east, 231, ``dsp_data[145]``, output, M4, 193.818, 132.252
   east, 232, ``dsp_data[146]``, output, M4, 193.818, 132.828
   east, 233, ``dsp_data[147]``, output, M4, 193.818, 133.356
   east, 234, ``dsp_data[148]``, output, M4, 193.818, 133.884
   east, 235, ``dsp_data[149]``, output, M4, 193.818, 134.412
   east, 236, ``dsp_data[150]``, output, M4, 193.818, 134.940
   east, 237, ``dsp_data[151]``, output, M4, 193.818, 135.468
   east, 238, ``dsp_data[152]``, output, M4, 193.818, 135.996
   east, 239, ``dsp_data[153]``, output, M4, 193.818, 136.524
   east, 240, ``dsp_data[154]``, output, M4, 193.818, 137.052
   east, 241, ``dsp_data[155]``, output, M4, 193.818, 137.580
   east, 242, ``dsp_data[156]``, output, M4, 193.818, 138.108
   east, 243, ``dsp_data[157]``, output, M4, 193.818, 138.636
   east, 244, ``dsp_data[158]``, output, M4, 193.818, 139.164
   east, 245, ``dsp_data[159]``, output, M4, 193.818, 139.692
   east, 246, ``dsp_data[160]``, output, M4, 193.818, 140.220
   east, 247, ``dsp_data[161]``, output, M4, 193.818, 140.748
   east, 248, ``dsp_data[162]``, output, M4, 193.818, 141.276
   east, 249, ``dsp_data[163]``, output, M4, 193.818, 141.804
   east, 250, ``dsp_data[164]``, output, M4, 193.818, 142.332
   east, 251, ``dsp_data[165]``, output, M4, 193.818, 142.860
   east, 252, ``dsp_data[166]``, output, M4, 193.818, 143.388
   east, 253, ``dsp_data[167]``, output, M4, 193.818, 143.916
   east, 254, ``dsp_data[168]``, output, M4, 193.818, 144.444
   east, 255, ``dsp_data[169]``, output, M4, 193.818, 144.972
   east, 256, ``dsp_data[170]``, output, M4, 193.818, 145.500
   east, 257, ``dsp_data[171]``, output, M4, 193.818, 146.028
   east, 258, ``dsp_data[172]``, output, M4, 193.818, 146.556
   east, 259, ``dsp_data[173]``, output, M4, 193.818, 147.084
   east, 260, ``dsp_data[174]``, output, M4, 193.818, 147.612
   east, 261, ``dsp_data[175]``, output, M4, 193.818, 148.140
   east, 262, ``dsp_data[176]``, output, M4, 193.818, 148.668
   east, 263, ``dsp_data[177]``, output, M4, 193.818, 149.196
   east, 264, ``dsp_data[178]``, output, M4, 193.818, 149.724
   east, 265, ``dsp_data[179]``, output, M4, 193.818, 150.252
   east, 266, ``dsp_data[180]``, output, M4, 193.818, 150.780
   east, 267, ``dsp_data[181]``, output, M4, 193.818, 151.308
   east, 268, ``dsp_data[182]``, output, M4, 193.818, 151.836
   east, 269, ``dsp_data[183]``, output, M4, 193.818, 152.364
   east, 270, ``dsp_data[184]``, output, M4, 193.818, 152.892
   east, 271, ``dsp_data[185]``, output, M4, 193.818, 153.420
   east, 272, ``dsp_data[186]``, output, M4, 193.818, 153.948
   east, 273, ``dsp_data[187]``, output, M4, 193.818, 154.476
   east, 274, ``dsp_data[188]``, output, M4, 193.818, 155.004
   east, 275, ``dsp_data[189]``, output, M4, 193.818, 155.532
   east, 276, ``dsp_data[190]``, output, M4, 193.818, 156.060
   east, 277, ``dsp_data[191]``, output, M4, 193.818, 156.588
   east, 278, ``dsp_data[192]``, output, M4, 193.818, 157.116
   east, 279, ``dsp_data[193]``, output, M4, 193.818, 157.644
   east, 280, ``dsp_data[194]``, output, M4, 193.818, 158.172
   east, 281, ``dsp_data[195]``, output, M4, 193.818, 158.700
   east, 282, ``dsp_data[196]``, output, M4, 193.818, 159.228
   east, 283, ``dsp_data[197]``, output, M4, 193.818, 159.756
   east, 284, ``dsp_data[198]``, output, M4, 193.818, 160.284
   east, 285, ``dsp_data[199]``, output, M4, 193.818, 160.812
   east, 286, ``dsp_data[200]``, output, M4, 193.818, 161.340
   east, 287, ``dsp_data[201]``, output, M4, 193.818, 161.868
   east, 288, ``dsp_data[202]``, output, M4, 193.818, 162.396
   east, 289, ``dsp_data[203]``, output, M4, 193.818, 162.924
   east, 290, ``dsp_data[204]``, output, M4, 193.818, 163.452
   east, 291, ``dsp_data[205]``, output, M4, 193.818, 163.980
   east, 292, ``dsp_data[206]``, output, M4, 193.818, 164.508
   east, 293, ``dsp_data[207]``, output, M4, 193.818, 165.036
   east, 294, ``dsp_data[208]``, output, M4, 193.818, 165.564
   east, 295, ``dsp_data[209]``, output, M4, 193.818, 166.092
   east, 296, ``dsp_data[210]``, output, M4, 193.818, 166.620
   east, 297, ``dsp_data[211]``, output, M4, 193.818, 167.148
   east, 298, ``dsp_data[212]``, output, M4, 193.818, 167.724
   east, 299, ``dsp_data[213]``, output, M4, 193.818, 168.252
   east, 300, ``dsp_data[214]``, output, M4, 193.818, 168.780
   east, 301, ``dsp_data[215]``, output, M4, 193.818, 169.308
   east, 302, ``dsp_data[216]``, output, M4, 193.818, 169.836
   east, 303, ``dsp_data[217]``, output, M4, 193.818, 170.364
   east, 304, ``dsp_data[218]``, output, M4, 193.818, 170.892
   east, 305, ``dsp_data[219]``, output, M4, 193.818, 171.420
   east, 306, ``dsp_data[220]``, output, M4, 193.818, 171.948
   east, 307, ``dsp_data[221]``, output, M4, 193.818, 172.476
   east, 308, ``dsp_data[222]``, output, M4, 193.818, 173.004
   east, 309, ``dsp_data[223]``, output, M4, 193.818, 173.532
   east, 310, ``dsp_data[224]``, output, M4, 193.818, 174.060
   east, 311, ``dsp_data[225]``, output, M4, 193.818, 174.588
   east, 312, ``dsp_data[226]``, output, M4, 193.818, 175.116
   east, 313, ``dsp_data[227]``, output, M4, 193.818, 175.644
   east, 314, ``dsp_data[228]``, output, M4, 193.818, 176.172
   east, 315, ``dsp_data[229]``, output, M4, 193.818, 176.700
   east, 316, ``dsp_data[230]``, output, M4, 193.818, 177.228
   east, 317, ``dsp_data[231]``, output, M4, 193.818, 177.756
   east, 318, ``dsp_data[232]``, output, M4, 193.818, 178.284
   east, 319, ``dsp_data[233]``, output, M4, 193.818, 178.812
   east, 320, ``dsp_data[234]``, output, M4, 193.818, 179.340
   east, 321, ``dsp_data[235]``, output, M4, 193.818, 179.868
   east, 322, ``dsp_data[236]``, output, M4, 193.818, 180.396
   east, 323, ``dsp_data[237]``, output, M4, 193.818, 180.924
   east, 324, ``dsp_data[238]``, output, M4, 193.818, 181.452
   east, 325, ``dsp_data[239]``, output, M4, 193.818, 181.980
   east, 326, ``dsp_data[240]``, output, M4, 193.818, 182.508
   east, 327, ``dsp_data[241]``, output, M4, 193.818, 183.036
   east, 328, ``dsp_data[242]``, output, M4, 193.818, 183.564
   east, 329, ``dsp_data[243]``, output, M4, 193.818, 184.092
   east, 330, ``dsp_data[244]``, output, M4, 193.818, 184.620
   east, 331, ``dsp_data[245]``, output, M4, 193.818, 185.148
   east, 332, ``dsp_data[246]``, output, M4, 193.818, 185.676
   east, 333, ``dsp_data[247]``, output, M4, 193.818, 186.204
   east, 334, ``dsp_data[248]``, output, M4, 193.818, 186.732
   east, 335, ``dsp_data[249]``, output, M4, 193.818, 187.260
   east, 336, ``dsp_data[250]``, output, M4, 193.818, 187.788
   east, 337, ``dsp_data[251]``, output, M4, 193.818, 188.316
   east, 338, ``dsp_data[252]``, output, M4, 193.818, 188.844
   east, 339, ``dsp_data[253]``, output, M4, 193.818, 189.372
   east, 340, ``dsp_data[254]``, output, M4, 193.818, 189.900
   east, 341, ``dsp_data[255]``, output, M4, 193.818, 190.428
   south, 0, ``rst_n``, input, M5, 3.180, 0.042
   south, 1, ``clk``, input, M5, 4.140, 0.042
   south, 2, ``ring_rst_n``, input, M5, 5.148, 0.042
   south, 3, ``ring_clk``, input, M5, 6.156, 0.042
   south, 4, ``scan_in[0]``, input, M5, 12.252, 0.042
   south, 5, ``scan_out[0]``, output, M5, 13.260, 0.042
   south, 6, ``scan_in[1]``, input, M5, 20.460, 0.042
   south, 7, ``scan_out[1]``, output, M5, 21.468, 0.042
   south, 8, ``scan_in[2]``, input, M5, 28.668, 0.042
   south, 9, ``scan_out[2]``, output, M5, 29.676, 0.042
   south, 10, ``scan_in[3]``, input, M5, 36.924, 0.042
   south, 11, ``scan_out[3]``, output, M5, 37.884, 0.042
   south, 12, ``scan_in[4]``, input, M5, 45.132, 0.042
   south, 13, ``scan_out[4]``, output, M5, 46.092, 0.042
   south, 14, ``scan_in[5]``, input, M5, 53.340, 0.042
   south, 15, ``scan_out[5]``, output, M5, 54.348, 0.042
   south, 16, ``scan_in[6]``, input, M5, 61.548, 0.042
   south, 17, ``scan_out[6]``, output, M5, 62.556, 0.042
   south, 18, ``scan_in[7]``, input, M5, 69.756, 0.042
   south, 19, ``scan_out[7]``, output, M5, 70.764, 0.042
   south, 20, ``scan_in[8]``, input, M5, 77.964, 0.042
   south, 21, ``scan_out[8]``, output, M5, 78.972, 0.042
   south, 22, ``scan_in[9]``, input, M5, 86.172, 0.042
   south, 23, ``scan_out[9]``, output, M5, 87.180, 0.042
   south, 24, ``scan_in[10]``, input, M5, 94.380, 0.042
   south, 25, ``scan_out[10]``, output, M5, 95.388, 0.042
   south, 26, ``scan_in[11]``, input, M5, 102.588, 0.042
   south, 27, ``scan_out[11]``, output, M5, 103.596, 0.042
   south, 28, ``ring_in_valid``, input, M5, 106.668, 0.042
   south, 29, ``ring_in_data[0]``, input, M5, 107.196, 0.042
   south, 30, ``ring_in_data[1]``, input, M5, 107.724, 0.042
   south, 31, ``ring_in_data[2]``, input, M5, 108.252, 0.042
   south, 32, ``ring_in_data[3]``, input, M5, 108.780, 0.042
   south, 33, ``ring_in_data[4]``, input, M5, 109.308, 0.042
   south, 34, ``ring_in_data[5]``, input, M5, 109.884, 0.042
   south, 35, ``ring_in_data[6]``, input, M5, 110.412, 0.042
   south, 36, ``ring_in_data[7]``, input, M5, 110.940, 0.042
   south, 37, ``ring_in_data[8]``, input, M5, 111.468, 0.042
   south, 38, ``ring_in_data[9]``, input, M5, 111.996, 0.042
   south, 39, ``ring_in_data[10]``, input, M5, 112.524, 0.042
   south, 40, ``ring_in_data[11]``, input, M5, 113.052, 0.042
   south, 41, ``ring_in_data[12]``, input, M5, 113.580, 0.042
   south, 42, ``ring_in_data[13]``, input, M5, 114.108, 0.042
   south, 43, ``ring_in_data[14]``, input, M5, 114.636, 0.042
   south, 44, ``ring_in_data[15]``, input, M5, 115.164, 0.042
   south, 45, ``ring_in_data[16]``, input, M5, 115.692, 0.042
   south, 46, ``ring_in_data[17]``, input, M5, 116.220, 0.042
   south, 47, ``ring_in_data[18]``, input, M5, 116.748, 0.042
   south, 48, ``ring_in_data[19]``, input, M5, 117.324, 0.042
   south, 49, ``ring_in_data[20]``, input, M5, 117.852, 0.042
   south, 50, ``ring_in_data[21]``, input, M5, 118.380, 0.042
   south, 51, ``ring_in_data[22]``, input, M5, 118.908, 0.042
   south, 52, ``ring_in_data[23]``, input, M5, 119.436, 0.042
   south, 53, ``ring_in_data[24]``, input, M5, 119.964, 0.042
   south, 54, ``ring_in_data[25]``, input, M5, 120.492, 0.042
   south, 55, ``ring_in_data[26]``, input, M5, 121.020, 0.042
   south, 56, ``ring_in_data[27]``, input, M5, 121.548, 0.042
   south, 57, ``ring_in_data[28]``, input, M5, 122.076, 0.042
   south, 58, ``ring_in_data[29]``, input, M5, 122.604, 0.042
   south, 59, ``ring_in_data[30]``, input, M5, 123.132, 0.042
   south, 60, ``ring_in_data[31]``, input, M5, 123.660, 0.042
   south, 61, ``ring_in_data[32]``, input, M5, 124.188, 0.042
   south, 62, ``ring_in_data[33]``, input, M5, 124.764, 0.042
   south, 63, ``ring_in_data[34]``, input, M5, 125.292, 0.042
   south, 64, ``ring_in_data[35]``, input, M5, 125.820, 0.042
   south, 65, ``ring_in_data[36]``, input, M5, 126.348, 0.042
   south, 66, ``ring_in_data[37]``, input, M5, 126.876, 0.042
   south, 67, ``ring_in_data[38]``, input, M5, 127.404, 0.042
   south, 68, ``ring_in_data[39]``, input, M5, 127.932, 0.042
   south, 69, ``ring_in_data[40]``, input, M5, 128.460, 0.042
   south, 70, ``ring_in_data[41]``, input, M5, 128.988, 0.042
   south, 71, ``ring_in_data[42]``, input, M5, 129.516, 0.042
   south, 72, ``ring_in_data[43]``, input, M5, 130.044, 0.042
   south, 73, ``ring_in_data[44]``, input, M5, 130.572, 0.042
   south, 74, ``ring_in_data[45]``, input, M5, 131.100, 0.042
   south, 75, ``ring_in_data[46]``, input, M5, 131.628, 0.042
   south, 76, ``ring_in_data[47]``, input, M5, 132.204, 0.042
   south, 77, ``ring_out_valid``, output, M5, 132.732, 0.042
   south, 78, ``ring_out_data[0]``, output, M5, 133.260, 0.042
   south, 79, ``ring_out_data[1]``, output, M5, 133.788, 0.042
   south, 80, ``scan_in[15]``, input, M5, 134.316, 0.042
   south, 81, ``scan_en``, input, M5, 134.844, 0.042
   south, 82, ``scan_out[15]``, output, M5, 135.372, 0.042
   south, 83, ``ring_out_data[2]``, output, M5, 135.900, 0.042
   south, 84, ``ring_out_data[3]``, output, M5, 136.428, 0.042
   south, 85, ``ring_out_data[4]``, output, M5, 136.956, 0.042
   south, 86, ``ring_out_data[5]``, output, M5, 137.484, 0.042
   south, 87, ``ring_out_data[6]``, output, M5, 138.012, 0.042
   south, 88, ``ring_out_data[7]``, output, M5, 138.540, 0.042
   south, 89, ``ring_out_data[8]``, output, M5, 139.068, 0.042
   south, 90, ``ring_out_data[9]``, output, M5, 139.644, 0.042
   south, 91, ``ring_out_data[10]``, output, M5, 140.172, 0.042
   south, 92, ``ring_out_data[11]``, output, M5, 140.700, 0.042
   south, 93, ``ring_out_data[12]``, output, M5, 141.228, 0.042
   south, 94, ``ring_out_data[13]``, output, M5, 141.756, 0.042
   south, 95, ``ring_out_data[14]``, output, M5, 142.284, 0.042
   south, 96, ``ring_out_data[15]``, output, M5, 142.812, 0.042
   south, 97, ``ring_out_data[16]``, output, M5, 143.340, 0.042
   south, 98, ``ring_out_data[17]``, output, M5, 143.868, 0.042
   south, 99, ``ring_out_data[18]``, output, M5, 144.396, 0.042
   south, 100, ``ring_out_data[19]``, output, M5, 144.924, 0.042
   south, 101, ``ring_out_data[20]``, output, M5, 145.452, 0.042
   south, 102, ``ring_out_data[21]``, output, M5, 145.980, 0.042
   south, 103, ``ring_out_data[22]``, output, M5, 146.508, 0.042
   south, 104, ``ring_out_data[23]``, output, M5, 147.084, 0.042
   south, 105, ``ring_out_data[24]``, output, M5, 147.612, 0.042
   south, 106, ``ring_out_data[25]``, output, M5, 148.140, 0.042
   south, 107, ``ring_out_data[26]``, output, M5, 148.668, 0.042
   south, 108, ``ring_out_data[27]``, output, M5, 149.196, 0.042
   south, 109, ``ring_out_data[28]``, output, M5, 149.724, 0.042
   south, 110, ``ring_out_data[29]``, output, M5, 150.252, 0.042
   south, 111, ``ring_out_data[30]``, output, M5, 150.780, 0.042
   south, 112, ``ring_out_data[31]``, output, M5, 151.308, 0.042
   south, 113, ``ring_out_data[32]``, output, M5, 151.836, 0.042
   south, 114, ``ring_out_data[33]``, output, M5, 152.364, 0.042
   south, 115, ``ring_out_data[34]``, output, M5, 152.892, 0.042
   south, 116, ``ring_out_data[35]``, output, M5, 153.420, 0.042
   south, 117, ``ring_out_data[36]``, output, M5, 153.948, 0.042
   south, 118, ``ring_out_data[37]``, output, M5, 154.524, 0.042
   south, 119, ``ring_out_data[38]``, output, M5, 155.052, 0.042
   south, 120, ``ring_out_data[39]``, output, M5, 155.580, 0.042
   south, 121, ``ring_out_data[40]``, output, M5, 156.108, 0.042
   south, 122, ``ring_out_data[41]``, output, M5, 156.636, 0.042
   south, 123, ``ring_out_data[42]``, output, M5, 157.164, 0.042
   south, 124, ``ring_out_data[43]``, output, M5, 157.692, 0.042
   south, 125, ``ring_out_data[44]``, output, M5, 158.220, 0.042
   south, 126, ``ring_out_data[45]``, output, M5, 158.748, 0.042
   south, 127, ``ring_out_data[46]``, output, M5, 159.276, 0.042
   south, 128, ``ring_out_data[47]``, output, M5, 159.804, 0.042
   south, 129, ``ring_node_id[0]``, input, M5, 160.332, 0.042
   south, 130, ``ring_node_id[1]``, input, M5, 160.860, 0.042
   south, 131, ``ring_node_id[2]``, input, M5, 161.388, 0.042
   south, 132, ``ring_node_id[3]``, input, M5, 161.964, 0.042
   south, 133, ``ring_node_id[4]``, input, M5, 162.492, 0.042
   south, 134, ``ring_node_id[5]``, input, M5, 163.020, 0.042
   south, 135, ``scan_in[12]``, input, M5, 169.692, 0.042
   south, 136, ``scan_out[12]``, output, M5, 170.652, 0.042
   south, 137, ``scan_in[13]``, input, M5, 177.900, 0.042
   south, 138, ``scan_out[13]``, output, M5, 178.860, 0.042
   south, 139, ``scan_in[14]``, input, M5, 186.108, 0.042
   south, 140, ``scan_out[14]``, output, M5, 187.116, 0.042

Supply pins
-----------

Each supply pin is a set of straps that run from south to north.

.. csv-table::
   :header: Pin, Layer, Strap, X centre (um), Width (um), Y from (um), Y to (um)
   :widths: 8, 6, 6, 12, 10, 10, 10

   ``VDD``, M9, 0, 18.360, 1.600, 2.151, 191.709
   ``VDD``, M9, 1, 39.960, 1.600, 2.151, 191.709
   ``VDD``, M9, 2, 61.560, 1.600, 2.151, 191.709
   ``VDD``, M9, 3, 83.160, 1.600, 2.151, 191.709
   ``VDD``, M9, 4, 104.760, 1.600, 2.151, 191.709
   ``VDD``, M9, 5, 126.360, 1.600, 2.151, 191.709
   ``VDD``, M9, 6, 147.960, 1.600, 2.151, 191.709
   ``VDD``, M9, 7, 169.560, 1.600, 2.151, 191.709
   ``VDD``, M9, 8, 191.160, 1.600, 2.151, 191.709
   ``VSS``, M9, 0, 7.560, 1.600, 2.151, 191.709
   ``VSS``, M9, 1, 29.160, 1.600, 2.151, 191.709
   ``VSS``, M9, 2, 50.760, 1.600, 2.151, 191.709
   ``VSS``, M9, 3, 72.360, 1.600, 2.151, 191.709
   ``VSS``, M9, 4, 93.960, 1.600, 2.151, 191.709
   ``VSS``, M9, 5, 115.560, 1.600, 2.151, 191.709
   ``VSS``, M9, 6, 137.160, 1.600, 2.151, 191.709
   ``VSS``, M9, 7, 158.760, 1.600, 2.151, 191.709
   ``VSS``, M9, 8, 180.360, 1.600, 2.151, 191.709
