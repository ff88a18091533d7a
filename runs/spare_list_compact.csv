group,kind,master,x,y,orientation,used
spare_g00,and2,AND2x2_ASAP7_75t_R,17.982,6.750,FS,no
spare_g00,and4,AND4x1_ASAP7_75t_R,18.846,7.830,FS,no
spare_g00,and5,AND5x1_ASAP7_75t_R,18.846,5.940,N,no
spare_g00,ao21,AO21x1_ASAP7_75t_R,17.658,6.750,FS,no
spare_g00,ao22,AO22x1_ASAP7_75t_R,17.064,7.020,N,no
spare_g00,buf,BUFx4_ASAP7_75t_R,17.766,6.480,N,no
spare_g00,flop_a,SDFHx1_ASAP7_75t_R,16.308,6.750,FS,no
spare_g00,flop_b,SDFHx1_ASAP7_75t_R,19.278,7.830,FS,no
spare_g00,hold,HB1xp67_ASAP7_75t_R,19.494,6.210,FS,no
spare_g00,inv_a,INVx1_ASAP7_75t_R,17.604,6.480,N,no
spare_g00,inv_b,INVx1_ASAP7_75t_R,17.550,7.020,N,no
spare_g00,inv_c,INVx1_ASAP7_75t_R,17.334,7.560,N,no
spare_g00,nand2,NAND2x1_ASAP7_75t_R,17.712,7.020,N,no
spare_g00,nor2,NOR2x1_ASAP7_75t_R,17.280,7.290,FS,no
spare_g00,nor3,NOR3x1_ASAP7_75t_R,18.306,6.750,FS,no
spare_g00,tie_high,TIEHIx1_ASAP7_75t_R,21.006,6.750,FS,no
spare_g00,tie_low_a,TIELOx1_ASAP7_75t_R,19.710,6.210,FS,no
spare_g00,tie_low_b,TIELOx1_ASAP7_75t_R,20.250,6.750,FS,no
spare_g00,xor2,XOR2x2_ASAP7_75t_R,18.198,6.480,N,no
spare_g01,and2,AND2x2_ASAP7_75t_R,58.104,8.640,N,no
spare_g01,and4,AND4x1_ASAP7_75t_R,58.104,9.720,N,no
spare_g01,and5,AND5x1_ASAP7_75t_R,59.184,8.640,N,no
spare_g01,ao21,AO21x1_ASAP7_75t_R,57.780,9.720,N,no
spare_g01,ao22,AO22x1_ASAP7_75t_R,57.888,9.450,FS,no
spare_g01,buf,BUFx4_ASAP7_75t_R,57.726,8.640,N,no
spare_g01,flop_a,SDFHx1_ASAP7_75t_R,59.724,9.180,N,no
spare_g01,flop_b,SDFHx1_ASAP7_75t_R,59.616,8.640,N,no
spare_g01,hold,HB1xp67_ASAP7_75t_R,58.860,8.910,FS,no
spare_g01,inv_a,INVx1_ASAP7_75t_R,57.564,8.640,N,no
spare_g01,inv_b,INVx1_ASAP7_75t_R,57.402,9.450,FS,no
spare_g01,inv_c,INVx1_ASAP7_75t_R,57.240,9.450,FS,no
spare_g01,nand2,NAND2x1_ASAP7_75t_R,57.564,9.450,FS,no
spare_g01,nor2,NOR2x1_ASAP7_75t_R,57.456,9.720,N,no
spare_g01,nor3,NOR3x1_ASAP7_75t_R,58.374,9.450,FS,no
spare_g01,tie_high,TIEHIx1_ASAP7_75t_R,60.804,8.910,FS,no
spare_g01,tie_low_a,TIELOx1_ASAP7_75t_R,59.562,9.180,N,no
spare_g01,tie_low_b,TIELOx1_ASAP7_75t_R,60.372,9.450,FS,no
spare_g01,xor2,XOR2x2_ASAP7_75t_R,58.266,8.910,FS,no
spare_g02,and2,AND2x2_ASAP7_75t_R,103.464,10.800,N,no
spare_g02,and4,AND4x1_ASAP7_75t_R,103.734,11.880,N,no
spare_g02,and5,AND5x1_ASAP7_75t_R,104.328,11.610,FS,no
spare_g02,ao21,AO21x1_ASAP7_75t_R,103.140,10.800,N,no
spare_g02,ao22,AO22x1_ASAP7_75t_R,103.248,11.880,N,no
spare_g02,buf,BUFx4_ASAP7_75t_R,102.924,11.070,FS,no
spare_g02,flop_a,SDFHx1_ASAP7_75t_R,104.274,12.420,N,no
spare_g02,flop_b,SDFHx1_ASAP7_75t_R,105.462,11.880,N,no
spare_g02,hold,HB1xp67_ASAP7_75t_R,104.112,11.610,FS,no
spare_g02,inv_a,INVx1_ASAP7_75t_R,102.762,11.070,FS,no
spare_g02,inv_b,INVx1_ASAP7_75t_R,102.600,11.340,N,no
spare_g02,inv_c,INVx1_ASAP7_75t_R,102.762,11.880,N,no
spare_g02,nand2,NAND2x1_ASAP7_75t_R,102.762,11.340,N,no
spare_g02,nor2,NOR2x1_ASAP7_75t_R,102.924,11.880,N,no
spare_g02,nor3,NOR3x1_ASAP7_75t_R,103.518,11.610,FS,no
spare_g02,tie_high,TIEHIx1_ASAP7_75t_R,106.164,11.610,FS,no
spare_g02,tie_low_a,TIELOx1_ASAP7_75t_R,104.814,10.800,N,no
spare_g02,tie_low_b,TIELOx1_ASAP7_75t_R,106.002,11.610,FS,no
spare_g02,xor2,XOR2x2_ASAP7_75t_R,102.924,11.610,FS,no
spare_g03,and2,AND2x2_ASAP7_75t_R,143.802,14.040,N,no
spare_g03,and4,AND4x1_ASAP7_75t_R,145.206,15.120,N,no
spare_g03,and5,AND5x1_ASAP7_75t_R,145.422,14.310,FS,no
spare_g03,ao21,AO21x1_ASAP7_75t_R,144.774,14.580,N,no
spare_g03,ao22,AO22x1_ASAP7_75t_R,144.720,15.120,N,no
spare_g03,buf,BUFx4_ASAP7_75t_R,144.234,14.310,FS,no
spare_g03,flop_a,SDFHx1_ASAP7_75t_R,145.746,14.850,FS,no
spare_g03,flop_b,SDFHx1_ASAP7_75t_R,145.854,14.310,FS,no
spare_g03,hold,HB1xp67_ASAP7_75t_R,145.530,14.850,FS,no
spare_g03,inv_a,INVx1_ASAP7_75t_R,144.072,14.310,FS,no
spare_g03,inv_b,INVx1_ASAP7_75t_R,143.640,14.040,N,no
spare_g03,inv_c,INVx1_ASAP7_75t_R,143.262,14.580,N,no
spare_g03,nand2,NAND2x1_ASAP7_75t_R,145.098,14.580,N,no
spare_g03,nor2,NOR2x1_ASAP7_75t_R,143.802,15.660,N,no
spare_g03,nor3,NOR3x1_ASAP7_75t_R,145.422,14.580,N,no
spare_g03,tie_high,TIEHIx1_ASAP7_75t_R,147.204,14.310,FS,no
spare_g03,tie_low_a,TIELOx1_ASAP7_75t_R,145.260,14.310,FS,no
spare_g03,tie_low_b,TIELOx1_ASAP7_75t_R,146.664,14.580,N,no
spare_g03,xor2,XOR2x2_ASAP7_75t_R,146.016,14.580,N,no
spare_g04,and2,AND2x2_ASAP7_75t_R,124.470,35.370,FS,no
spare_g04,and4,AND4x1_ASAP7_75t_R,124.956,37.260,N,no
spare_g04,and5,AND5x1_ASAP7_75t_R,125.118,36.180,N,no
spare_g04,ao21,AO21x1_ASAP7_75t_R,124.632,37.260,N,no
spare_g04,ao22,AO22x1_ASAP7_75t_R,124.146,35.640,N,no
spare_g04,buf,BUFx4_ASAP7_75t_R,123.606,34.560,N,no
spare_g04,flop_a,SDFHx1_ASAP7_75t_R,125.766,36.450,FS,no
spare_g04,flop_b,SDFHx1_ASAP7_75t_R,125.550,36.180,N,no
spare_g04,hold,HB1xp67_ASAP7_75t_R,124.956,36.450,FS,no
spare_g04,inv_a,INVx1_ASAP7_75t_R,123.714,36.180,N,no
spare_g04,inv_b,INVx1_ASAP7_75t_R,123.012,36.720,N,no
spare_g04,inv_c,INVx1_ASAP7_75t_R,123.930,36.990,FS,no
spare_g04,nand2,NAND2x1_ASAP7_75t_R,123.552,37.530,FS,no
spare_g04,nor2,NOR2x1_ASAP7_75t_R,123.228,37.800,N,no
spare_g04,nor3,NOR3x1_ASAP7_75t_R,125.172,36.450,FS,no
spare_g04,tie_high,TIEHIx1_ASAP7_75t_R,126.522,35.640,N,no
spare_g04,tie_low_a,TIELOx1_ASAP7_75t_R,125.064,35.100,N,no
spare_g04,tie_low_b,TIELOx1_ASAP7_75t_R,126.144,36.990,FS,no
spare_g04,xor2,XOR2x2_ASAP7_75t_R,124.524,36.180,N,no
spare_g05,and2,AND2x2_ASAP7_75t_R,2.700,54.540,N,no
spare_g05,and4,AND4x1_ASAP7_75t_R,3.132,54.810,FS,no
spare_g05,and5,AND5x1_ASAP7_75t_R,3.996,54.540,N,no
spare_g05,ao21,AO21x1_ASAP7_75t_R,2.592,55.080,N,no
spare_g05,ao22,AO22x1_ASAP7_75t_R,3.510,54.810,FS,no
spare_g05,buf,BUFx4_ASAP7_75t_R,2.754,54.810,FS,no
spare_g05,flop_a,SDFHx1_ASAP7_75t_R,2.808,54.270,FS,no
spare_g05,flop_b,SDFHx1_ASAP7_75t_R,4.158,54.270,FS,no
spare_g05,hold,HB1xp67_ASAP7_75t_R,3.024,54.540,N,no
spare_g05,inv_a,INVx1_ASAP7_75t_R,2.268,54.540,N,no
spare_g05,inv_b,INVx1_ASAP7_75t_R,2.646,54.270,FS,no
spare_g05,inv_c,INVx1_ASAP7_75t_R,2.268,54.810,FS,no
spare_g05,nand2,NAND2x1_ASAP7_75t_R,2.430,54.810,FS,no
spare_g05,nor2,NOR2x1_ASAP7_75t_R,2.268,55.080,N,no
spare_g05,nor3,NOR3x1_ASAP7_75t_R,3.402,54.540,N,no
spare_g05,tie_high,TIEHIx1_ASAP7_75t_R,4.590,54.540,N,no
spare_g05,tie_low_a,TIELOx1_ASAP7_75t_R,3.240,54.540,N,no
spare_g05,tie_low_b,TIELOx1_ASAP7_75t_R,4.428,54.540,N,no
spare_g05,xor2,XOR2x2_ASAP7_75t_R,4.752,54.540,N,no
spare_g06,and2,AND2x2_ASAP7_75t_R,45.144,51.030,FS,no
spare_g06,and4,AND4x1_ASAP7_75t_R,45.576,51.570,FS,no
spare_g06,and5,AND5x1_ASAP7_75t_R,46.008,51.300,N,no
spare_g06,ao21,AO21x1_ASAP7_75t_R,45.090,51.300,N,no
spare_g06,ao22,AO22x1_ASAP7_75t_R,45.090,51.570,FS,no
spare_g06,buf,BUFx4_ASAP7_75t_R,44.766,51.030,FS,no
spare_g06,flop_a,SDFHx1_ASAP7_75t_R,45.954,52.110,FS,no
spare_g06,flop_b,SDFHx1_ASAP7_75t_R,45.630,51.840,N,no
spare_g06,hold,HB1xp67_ASAP7_75t_R,46.008,51.570,FS,no
spare_g06,inv_a,INVx1_ASAP7_75t_R,44.604,51.030,FS,no
spare_g06,inv_b,INVx1_ASAP7_75t_R,44.604,51.300,N,no
spare_g06,inv_c,INVx1_ASAP7_75t_R,44.604,51.570,FS,no
spare_g06,nand2,NAND2x1_ASAP7_75t_R,44.766,51.300,N,no
spare_g06,nor2,NOR2x1_ASAP7_75t_R,44.766,51.570,FS,no
spare_g06,nor3,NOR3x1_ASAP7_75t_R,45.414,51.300,N,no
spare_g06,tie_high,TIEHIx1_ASAP7_75t_R,47.250,50.760,N,no
spare_g06,tie_low_a,TIELOx1_ASAP7_75t_R,46.224,51.030,FS,no
spare_g06,tie_low_b,TIELOx1_ASAP7_75t_R,46.980,51.840,N,no
spare_g06,xor2,XOR2x2_ASAP7_75t_R,45.468,51.030,FS,no
spare_g07,and2,AND2x2_ASAP7_75t_R,127.008,54.270,FS,no
spare_g07,and4,AND4x1_ASAP7_75t_R,127.656,55.350,FS,no
spare_g07,and5,AND5x1_ASAP7_75t_R,128.628,53.730,FS,no
spare_g07,ao21,AO21x1_ASAP7_75t_R,126.576,54.540,N,no
spare_g07,ao22,AO22x1_ASAP7_75t_R,127.170,55.350,FS,no
spare_g07,buf,BUFx4_ASAP7_75t_R,127.008,54.540,N,no
spare_g07,flop_a,SDFHx1_ASAP7_75t_R,128.034,54.810,FS,no
spare_g07,flop_b,SDFHx1_ASAP7_75t_R,128.412,54.540,N,no
spare_g07,hold,HB1xp67_ASAP7_75t_R,128.088,55.350,FS,no
spare_g07,inv_a,INVx1_ASAP7_75t_R,126.090,54.270,FS,no
spare_g07,inv_b,INVx1_ASAP7_75t_R,126.414,54.540,N,no
spare_g07,inv_c,INVx1_ASAP7_75t_R,126.684,55.620,N,no
spare_g07,nand2,NAND2x1_ASAP7_75t_R,126.090,54.540,N,no
spare_g07,nor2,NOR2x1_ASAP7_75t_R,126.846,55.350,FS,no
spare_g07,nor3,NOR3x1_ASAP7_75t_R,127.656,54.540,N,no
spare_g07,tie_high,TIEHIx1_ASAP7_75t_R,129.978,54.270,FS,no
spare_g07,tie_low_a,TIELOx1_ASAP7_75t_R,128.250,54.540,N,no
spare_g07,tie_low_b,TIELOx1_ASAP7_75t_R,129.384,54.810,FS,no
spare_g07,xor2,XOR2x2_ASAP7_75t_R,127.332,54.270,FS,no
spare_g08,and2,AND2x2_ASAP7_75t_R,3.024,62.640,N,no
spare_g08,and4,AND4x1_ASAP7_75t_R,3.834,63.720,N,no
spare_g08,and5,AND5x1_ASAP7_75t_R,3.834,62.640,N,no
spare_g08,ao21,AO21x1_ASAP7_75t_R,2.862,62.910,FS,no
spare_g08,ao22,AO22x1_ASAP7_75t_R,3.078,63.450,FS,no
spare_g08,buf,BUFx4_ASAP7_75t_R,2.484,62.910,FS,no
spare_g08,flop_a,SDFHx1_ASAP7_75t_R,2.268,63.180,N,no
spare_g08,flop_b,SDFHx1_ASAP7_75t_R,3.456,62.100,N,no
spare_g08,hold,HB1xp67_ASAP7_75t_R,4.050,62.910,FS,no
spare_g08,inv_a,INVx1_ASAP7_75t_R,2.322,62.910,FS,no
spare_g08,inv_b,INVx1_ASAP7_75t_R,2.322,63.450,FS,no
spare_g08,inv_c,INVx1_ASAP7_75t_R,2.484,63.720,N,no
spare_g08,nand2,NAND2x1_ASAP7_75t_R,2.484,63.450,FS,no
spare_g08,nor2,NOR2x1_ASAP7_75t_R,2.646,63.720,N,no
spare_g08,nor3,NOR3x1_ASAP7_75t_R,3.618,63.180,N,no
spare_g08,tie_high,TIEHIx1_ASAP7_75t_R,5.724,62.910,FS,no
spare_g08,tie_low_a,TIELOx1_ASAP7_75t_R,3.510,63.720,N,no
spare_g08,tie_low_b,TIELOx1_ASAP7_75t_R,5.022,63.450,FS,no
spare_g08,xor2,XOR2x2_ASAP7_75t_R,3.456,62.910,FS,no
spare_g09,and2,AND2x2_ASAP7_75t_R,22.248,56.970,FS,no
spare_g09,and4,AND4x1_ASAP7_75t_R,22.518,59.130,FS,no
spare_g09,and5,AND5x1_ASAP7_75t_R,23.166,56.970,FS,no
spare_g09,ao21,AO21x1_ASAP7_75t_R,22.410,56.700,N,no
spare_g09,ao22,AO22x1_ASAP7_75t_R,21.384,58.590,FS,no
spare_g09,buf,BUFx4_ASAP7_75t_R,21.330,57.780,N,no
spare_g09,flop_a,SDFHx1_ASAP7_75t_R,22.302,57.240,N,no
spare_g09,flop_b,SDFHx1_ASAP7_75t_R,23.814,56.700,N,no
spare_g09,hold,HB1xp67_ASAP7_75t_R,23.382,57.780,N,no
spare_g09,inv_a,INVx1_ASAP7_75t_R,21.546,57.510,FS,no
spare_g09,inv_b,INVx1_ASAP7_75t_R,22.140,57.240,N,no
spare_g09,inv_c,INVx1_ASAP7_75t_R,22.302,58.320,N,no
spare_g09,nand2,NAND2x1_ASAP7_75t_R,21.708,57.780,N,no
spare_g09,nor2,NOR2x1_ASAP7_75t_R,21.870,58.590,FS,no
spare_g09,nor3,NOR3x1_ASAP7_75t_R,22.572,56.970,FS,no
spare_g09,tie_high,TIEHIx1_ASAP7_75t_R,25.164,57.240,N,no
spare_g09,tie_low_a,TIELOx1_ASAP7_75t_R,23.652,57.510,FS,no
spare_g09,tie_low_b,TIELOx1_ASAP7_75t_R,24.624,57.780,N,no
spare_g09,xor2,XOR2x2_ASAP7_75t_R,23.058,57.510,FS,no
spare_g10,and2,AND2x2_ASAP7_75t_R,34.236,62.910,FS,no
spare_g10,and4,AND4x1_ASAP7_75t_R,34.884,63.990,FS,no
spare_g10,and5,AND5x1_ASAP7_75t_R,34.776,62.640,N,no
spare_g10,ao21,AO21x1_ASAP7_75t_R,33.912,62.910,FS,no
spare_g10,ao22,AO22x1_ASAP7_75t_R,34.236,63.720,N,no
spare_g10,buf,BUFx4_ASAP7_75t_R,33.372,63.180,N,no
spare_g10,flop_a,SDFHx1_ASAP7_75t_R,34.830,62.370,FS,no
spare_g10,flop_b,SDFHx1_ASAP7_75t_R,33.480,62.370,FS,no
spare_g10,hold,HB1xp67_ASAP7_75t_R,35.046,63.720,N,no
spare_g10,inv_a,INVx1_ASAP7_75t_R,33.804,62.640,N,no
spare_g10,inv_b,INVx1_ASAP7_75t_R,33.750,63.180,N,no
spare_g10,inv_c,INVx1_ASAP7_75t_R,33.750,63.720,N,no
spare_g10,nand2,NAND2x1_ASAP7_75t_R,33.912,63.180,N,no
spare_g10,nor2,NOR2x1_ASAP7_75t_R,33.912,63.720,N,no
spare_g10,nor3,NOR3x1_ASAP7_75t_R,33.318,62.910,FS,no
spare_g10,tie_high,TIEHIx1_ASAP7_75t_R,37.044,62.910,FS,no
spare_g10,tie_low_a,TIELOx1_ASAP7_75t_R,36.126,63.720,N,no
spare_g10,tie_low_b,TIELOx1_ASAP7_75t_R,36.288,63.720,N,no
spare_g10,xor2,XOR2x2_ASAP7_75t_R,34.182,62.640,N,no
spare_g11,and2,AND2x2_ASAP7_75t_R,47.790,60.480,N,no
spare_g11,and4,AND4x1_ASAP7_75t_R,48.816,62.100,N,no
spare_g11,and5,AND5x1_ASAP7_75t_R,49.356,60.750,FS,no
spare_g11,ao21,AO21x1_ASAP7_75t_R,48.114,60.480,N,no
spare_g11,ao22,AO22x1_ASAP7_75t_R,48.330,61.830,FS,no
spare_g11,buf,BUFx4_ASAP7_75t_R,47.412,60.750,FS,no
spare_g11,flop_a,SDFHx1_ASAP7_75t_R,49.248,62.370,FS,no
spare_g11,flop_b,SDFHx1_ASAP7_75t_R,49.140,59.940,N,no
spare_g11,hold,HB1xp67_ASAP7_75t_R,49.248,60.210,FS,no
spare_g11,inv_a,INVx1_ASAP7_75t_R,47.628,60.480,N,no
spare_g11,inv_b,INVx1_ASAP7_75t_R,47.466,61.020,N,no
spare_g11,inv_c,INVx1_ASAP7_75t_R,47.736,61.560,N,no
spare_g11,nand2,NAND2x1_ASAP7_75t_R,47.790,60.750,FS,no
spare_g11,nor2,NOR2x1_ASAP7_75t_R,48.006,61.830,FS,no
spare_g11,nor3,NOR3x1_ASAP7_75t_R,48.438,60.480,N,no
spare_g11,tie_high,TIEHIx1_ASAP7_75t_R,50.490,59.940,N,no
spare_g11,tie_low_a,TIELOx1_ASAP7_75t_R,49.950,61.830,FS,no
spare_g11,tie_low_b,TIELOx1_ASAP7_75t_R,50.544,62.100,N,no
spare_g11,xor2,XOR2x2_ASAP7_75t_R,48.762,60.750,FS,no
spare_g12,and2,AND2x2_ASAP7_75t_R,61.344,63.720,N,no
spare_g12,and4,AND4x1_ASAP7_75t_R,60.912,64.530,FS,no
spare_g12,and5,AND5x1_ASAP7_75t_R,62.532,63.450,FS,no
spare_g12,ao21,AO21x1_ASAP7_75t_R,61.074,63.990,FS,no
spare_g12,ao22,AO22x1_ASAP7_75t_R,60.966,64.800,N,no
spare_g12,buf,BUFx4_ASAP7_75t_R,60.804,64.260,N,no
spare_g12,flop_a,SDFHx1_ASAP7_75t_R,61.938,63.180,N,no
spare_g12,flop_b,SDFHx1_ASAP7_75t_R,63.180,64.530,FS,no
spare_g12,hold,HB1xp67_ASAP7_75t_R,62.640,64.530,FS,no
spare_g12,inv_a,INVx1_ASAP7_75t_R,60.588,63.990,FS,no
spare_g12,inv_b,INVx1_ASAP7_75t_R,60.480,64.800,N,no
spare_g12,inv_c,INVx1_ASAP7_75t_R,60.318,64.800,N,no
spare_g12,nand2,NAND2x1_ASAP7_75t_R,60.750,63.990,FS,no
spare_g12,nor2,NOR2x1_ASAP7_75t_R,60.642,64.800,N,no
spare_g12,nor3,NOR3x1_ASAP7_75t_R,59.994,63.990,FS,no
spare_g12,tie_high,TIEHIx1_ASAP7_75t_R,63.936,62.910,FS,no
spare_g12,tie_low_a,TIELOx1_ASAP7_75t_R,62.748,63.990,FS,no
spare_g12,tie_low_b,TIELOx1_ASAP7_75t_R,63.180,64.800,N,no
spare_g12,xor2,XOR2x2_ASAP7_75t_R,61.614,63.450,FS,no
spare_g13,and2,AND2x2_ASAP7_75t_R,63.504,63.720,N,no
spare_g13,and4,AND4x1_ASAP7_75t_R,65.718,64.800,N,no
spare_g13,and5,AND5x1_ASAP7_75t_R,65.880,63.720,N,no
spare_g13,ao21,AO21x1_ASAP7_75t_R,64.260,65.340,N,no
spare_g13,ao22,AO22x1_ASAP7_75t_R,63.450,65.340,N,no
spare_g13,buf,BUFx4_ASAP7_75t_R,63.558,62.910,FS,no
spare_g13,flop_a,SDFHx1_ASAP7_75t_R,66.096,64.800,N,no
spare_g13,flop_b,SDFHx1_ASAP7_75t_R,65.934,63.990,FS,no
spare_g13,hold,HB1xp67_ASAP7_75t_R,65.772,64.530,FS,no
spare_g13,inv_a,INVx1_ASAP7_75t_R,64.746,64.260,N,no
spare_g13,inv_b,INVx1_ASAP7_75t_R,64.638,65.070,FS,no
spare_g13,inv_c,INVx1_ASAP7_75t_R,63.612,65.070,FS,no
spare_g13,nand2,NAND2x1_ASAP7_75t_R,63.288,65.070,FS,no
spare_g13,nor2,NOR2x1_ASAP7_75t_R,63.936,65.340,N,no
spare_g13,nor3,NOR3x1_ASAP7_75t_R,65.772,64.260,N,no
spare_g13,tie_high,TIEHIx1_ASAP7_75t_R,67.284,63.990,FS,no
spare_g13,tie_low_a,TIELOx1_ASAP7_75t_R,65.772,63.990,FS,no
spare_g13,tie_low_b,TIELOx1_ASAP7_75t_R,66.960,64.260,N,no
spare_g13,xor2,XOR2x2_ASAP7_75t_R,66.366,64.260,N,no
spare_g14,and2,AND2x2_ASAP7_75t_R,71.064,56.970,FS,no
spare_g14,and4,AND4x1_ASAP7_75t_R,71.442,58.050,FS,no
spare_g14,and5,AND5x1_ASAP7_75t_R,72.360,57.780,N,no
spare_g14,ao21,AO21x1_ASAP7_75t_R,71.010,58.590,FS,no
spare_g14,ao22,AO22x1_ASAP7_75t_R,71.064,58.320,N,no
spare_g14,buf,BUFx4_ASAP7_75t_R,70.794,57.510,FS,no
spare_g14,flop_a,SDFHx1_ASAP7_75t_R,71.712,58.320,N,no
spare_g14,flop_b,SDFHx1_ASAP7_75t_R,72.900,58.050,FS,no
spare_g14,hold,HB1xp67_ASAP7_75t_R,71.874,58.050,FS,no
spare_g14,inv_a,INVx1_ASAP7_75t_R,70.524,56.970,FS,no
spare_g14,inv_b,INVx1_ASAP7_75t_R,70.524,58.590,FS,no
spare_g14,inv_c,INVx1_ASAP7_75t_R,70.362,58.590,FS,no
spare_g14,nand2,NAND2x1_ASAP7_75t_R,70.794,58.050,FS,no
spare_g14,nor2,NOR2x1_ASAP7_75t_R,70.686,58.590,FS,no
spare_g14,nor3,NOR3x1_ASAP7_75t_R,72.306,58.050,FS,no
spare_g14,tie_high,TIEHIx1_ASAP7_75t_R,74.142,57.780,N,no
spare_g14,tie_low_a,TIELOx1_ASAP7_75t_R,72.144,58.050,FS,no
spare_g14,tie_low_b,TIELOx1_ASAP7_75t_R,73.332,58.320,N,no
spare_g14,xor2,XOR2x2_ASAP7_75t_R,71.766,57.780,N,no
spare_g15,and2,AND2x2_ASAP7_75t_R,75.384,59.670,FS,no
spare_g15,and4,AND4x1_ASAP7_75t_R,75.816,60.210,FS,no
spare_g15,and5,AND5x1_ASAP7_75t_R,76.302,59.670,FS,no
spare_g15,ao21,AO21x1_ASAP7_75t_R,75.006,60.210,FS,no
spare_g15,ao22,AO22x1_ASAP7_75t_R,75.330,60.210,FS,no
spare_g15,buf,BUFx4_ASAP7_75t_R,75.006,59.670,FS,no
spare_g15,flop_a,SDFHx1_ASAP7_75t_R,76.194,60.210,FS,no
spare_g15,flop_b,SDFHx1_ASAP7_75t_R,76.734,59.670,FS,no
spare_g15,hold,HB1xp67_ASAP7_75t_R,76.356,59.940,N,no
spare_g15,inv_a,INVx1_ASAP7_75t_R,74.844,59.670,FS,no
spare_g15,inv_b,INVx1_ASAP7_75t_R,74.574,59.940,N,no
spare_g15,inv_c,INVx1_ASAP7_75t_R,74.844,60.210,FS,no
spare_g15,nand2,NAND2x1_ASAP7_75t_R,75.060,59.940,N,no
spare_g15,nor2,NOR2x1_ASAP7_75t_R,75.006,60.480,N,no
spare_g15,nor3,NOR3x1_ASAP7_75t_R,75.762,59.940,N,no
spare_g15,tie_high,TIEHIx1_ASAP7_75t_R,78.084,59.670,FS,no
spare_g15,tie_low_a,TIELOx1_ASAP7_75t_R,76.572,59.940,N,no
spare_g15,tie_low_b,TIELOx1_ASAP7_75t_R,77.544,60.210,FS,no
spare_g15,xor2,XOR2x2_ASAP7_75t_R,75.708,59.400,N,no
spare_g16,and2,AND2x2_ASAP7_75t_R,90.666,56.700,N,no
spare_g16,and4,AND4x1_ASAP7_75t_R,91.638,56.700,N,no
spare_g16,and5,AND5x1_ASAP7_75t_R,92.502,55.620,N,no
spare_g16,ao21,AO21x1_ASAP7_75t_R,91.314,56.700,N,no
spare_g16,ao22,AO22x1_ASAP7_75t_R,90.882,57.240,N,no
spare_g16,buf,BUFx4_ASAP7_75t_R,90.234,56.160,N,no
spare_g16,flop_a,SDFHx1_ASAP7_75t_R,89.748,57.510,FS,no
spare_g16,flop_b,SDFHx1_ASAP7_75t_R,93.474,57.780,N,no
spare_g16,hold,HB1xp67_ASAP7_75t_R,92.718,57.240,N,no
spare_g16,inv_a,INVx1_ASAP7_75t_R,90.774,56.160,N,no
spare_g16,inv_b,INVx1_ASAP7_75t_R,90.396,56.430,FS,no
spare_g16,inv_c,INVx1_ASAP7_75t_R,90.234,57.240,N,no
spare_g16,nand2,NAND2x1_ASAP7_75t_R,90.180,56.970,FS,no
spare_g16,nor2,NOR2x1_ASAP7_75t_R,90.612,57.780,N,no
spare_g16,nor3,NOR3x1_ASAP7_75t_R,92.502,56.970,FS,no
spare_g16,tie_high,TIEHIx1_ASAP7_75t_R,94.230,56.430,FS,no
spare_g16,tie_low_a,TIELOx1_ASAP7_75t_R,93.366,56.430,FS,no
spare_g16,tie_low_b,TIELOx1_ASAP7_75t_R,93.528,57.240,N,no
spare_g16,xor2,XOR2x2_ASAP7_75t_R,88.884,56.700,N,no
spare_g17,and2,AND2x2_ASAP7_75t_R,90.990,56.700,N,no
spare_g17,and4,AND4x1_ASAP7_75t_R,91.746,57.780,N,no
spare_g17,and5,AND5x1_ASAP7_75t_R,93.528,56.430,FS,no
spare_g17,ao21,AO21x1_ASAP7_75t_R,90.828,56.970,FS,no
spare_g17,ao22,AO22x1_ASAP7_75t_R,91.260,57.780,N,no
spare_g17,buf,BUFx4_ASAP7_75t_R,89.802,56.970,FS,no
spare_g17,flop_a,SDFHx1_ASAP7_75t_R,91.098,57.510,FS,no
spare_g17,flop_b,SDFHx1_ASAP7_75t_R,91.584,55.080,N,no
spare_g17,hold,HB1xp67_ASAP7_75t_R,93.366,56.700,N,no
spare_g17,inv_a,INVx1_ASAP7_75t_R,90.234,56.430,FS,no
spare_g17,inv_b,INVx1_ASAP7_75t_R,90.612,56.160,N,no
spare_g17,inv_c,INVx1_ASAP7_75t_R,90.396,57.240,N,no
spare_g17,nand2,NAND2x1_ASAP7_75t_R,90.504,56.970,FS,no
spare_g17,nor2,NOR2x1_ASAP7_75t_R,90.936,57.780,N,no
spare_g17,nor3,NOR3x1_ASAP7_75t_R,90.072,56.700,N,no
spare_g17,tie_high,TIEHIx1_ASAP7_75t_R,94.284,56.160,N,no
spare_g17,tie_low_a,TIELOx1_ASAP7_75t_R,93.366,57.240,N,no
spare_g17,tie_low_b,TIELOx1_ASAP7_75t_R,93.960,56.430,FS,no
spare_g17,xor2,XOR2x2_ASAP7_75t_R,89.478,56.700,N,no
spare_g18,and2,AND2x2_ASAP7_75t_R,122.742,54.810,FS,no
spare_g18,and4,AND4x1_ASAP7_75t_R,123.336,56.430,FS,no
spare_g18,and5,AND5x1_ASAP7_75t_R,123.822,55.080,N,no
spare_g18,ao21,AO21x1_ASAP7_75t_R,123.228,55.620,N,no
spare_g18,ao22,AO22x1_ASAP7_75t_R,122.742,56.160,N,no
spare_g18,buf,BUFx4_ASAP7_75t_R,122.526,55.350,FS,no
spare_g18,flop_a,SDFHx1_ASAP7_75t_R,124.146,55.890,FS,no
spare_g18,flop_b,SDFHx1_ASAP7_75t_R,124.146,55.620,N,no
spare_g18,hold,HB1xp67_ASAP7_75t_R,123.552,55.890,FS,no
spare_g18,inv_a,INVx1_ASAP7_75t_R,122.202,55.350,FS,no
spare_g18,inv_b,INVx1_ASAP7_75t_R,122.040,55.350,FS,no
spare_g18,inv_c,INVx1_ASAP7_75t_R,122.364,56.430,FS,no
spare_g18,nand2,NAND2x1_ASAP7_75t_R,122.418,56.160,N,no
spare_g18,nor2,NOR2x1_ASAP7_75t_R,122.526,56.430,FS,no
spare_g18,nor3,NOR3x1_ASAP7_75t_R,123.552,55.620,N,no
spare_g18,tie_high,TIEHIx1_ASAP7_75t_R,125.766,55.620,N,no
spare_g18,tie_low_a,TIELOx1_ASAP7_75t_R,123.984,55.890,FS,no
spare_g18,tie_low_b,TIELOx1_ASAP7_75t_R,125.064,56.160,N,no
spare_g18,xor2,XOR2x2_ASAP7_75t_R,122.634,55.620,N,no
spare_g19,and2,AND2x2_ASAP7_75t_R,140.076,55.620,N,no
spare_g19,and4,AND4x1_ASAP7_75t_R,141.534,56.430,FS,no
spare_g19,and5,AND5x1_ASAP7_75t_R,141.912,56.430,FS,no
spare_g19,ao21,AO21x1_ASAP7_75t_R,139.428,57.240,N,no
spare_g19,ao22,AO22x1_ASAP7_75t_R,139.158,57.510,FS,no
spare_g19,buf,BUFx4_ASAP7_75t_R,139.644,56.430,FS,no
spare_g19,flop_a,SDFHx1_ASAP7_75t_R,140.994,55.620,N,no
spare_g19,flop_b,SDFHx1_ASAP7_75t_R,142.236,56.160,N,no
spare_g19,hold,HB1xp67_ASAP7_75t_R,141.912,55.890,FS,no
spare_g19,inv_a,INVx1_ASAP7_75t_R,139.266,56.160,N,no
spare_g19,inv_b,INVx1_ASAP7_75t_R,139.482,56.700,N,no
spare_g19,inv_c,INVx1_ASAP7_75t_R,139.644,57.510,FS,no
spare_g19,nand2,NAND2x1_ASAP7_75t_R,138.834,56.700,N,no
spare_g19,nor2,NOR2x1_ASAP7_75t_R,139.158,56.700,N,no
spare_g19,nor3,NOR3x1_ASAP7_75t_R,139.050,56.430,FS,no
spare_g19,tie_high,TIEHIx1_ASAP7_75t_R,142.884,56.430,FS,no
spare_g19,tie_low_a,TIELOx1_ASAP7_75t_R,142.074,56.160,N,no
spare_g19,tie_low_b,TIELOx1_ASAP7_75t_R,142.506,56.700,N,no
spare_g19,xor2,XOR2x2_ASAP7_75t_R,140.400,55.620,N,no
spare_g20,and2,AND2x2_ASAP7_75t_R,6.102,69.930,FS,no
spare_g20,and4,AND4x1_ASAP7_75t_R,6.480,70.200,N,no
spare_g20,and5,AND5x1_ASAP7_75t_R,7.776,69.930,FS,no
spare_g20,ao21,AO21x1_ASAP7_75t_R,6.156,70.200,N,no
spare_g20,ao22,AO22x1_ASAP7_75t_R,5.130,71.010,FS,no
spare_g20,buf,BUFx4_ASAP7_75t_R,5.238,70.470,FS,no
spare_g20,flop_a,SDFHx1_ASAP7_75t_R,6.264,69.660,N,no
spare_g20,flop_b,SDFHx1_ASAP7_75t_R,4.914,69.660,N,no
spare_g20,hold,HB1xp67_ASAP7_75t_R,7.614,70.740,N,no
spare_g20,inv_a,INVx1_ASAP7_75t_R,5.616,70.470,FS,no
spare_g20,inv_b,INVx1_ASAP7_75t_R,5.400,70.740,N,no
spare_g20,inv_c,INVx1_ASAP7_75t_R,5.400,71.280,N,no
spare_g20,nand2,NAND2x1_ASAP7_75t_R,5.616,71.010,FS,no
spare_g20,nor2,NOR2x1_ASAP7_75t_R,5.562,71.280,N,no
spare_g20,nor3,NOR3x1_ASAP7_75t_R,5.562,70.200,N,no
spare_g20,tie_high,TIEHIx1_ASAP7_75t_R,9.504,69.930,FS,no
spare_g20,tie_low_a,TIELOx1_ASAP7_75t_R,6.966,71.820,N,no
spare_g20,tie_low_b,TIELOx1_ASAP7_75t_R,8.748,71.280,N,no
spare_g20,xor2,XOR2x2_ASAP7_75t_R,4.968,70.200,N,no
spare_g21,and2,AND2x2_ASAP7_75t_R,16.200,69.120,N,no
spare_g21,and4,AND4x1_ASAP7_75t_R,16.200,70.200,N,no
spare_g21,and5,AND5x1_ASAP7_75t_R,17.280,69.120,N,no
spare_g21,ao21,AO21x1_ASAP7_75t_R,15.876,70.200,N,no
spare_g21,ao22,AO22x1_ASAP7_75t_R,15.390,70.200,N,no
spare_g21,buf,BUFx4_ASAP7_75t_R,15.822,69.120,N,no
spare_g21,flop_a,SDFHx1_ASAP7_75t_R,16.578,69.390,FS,no
spare_g21,flop_b,SDFHx1_ASAP7_75t_R,17.334,69.660,N,no
spare_g21,hold,HB1xp67_ASAP7_75t_R,17.496,69.930,FS,no
spare_g21,inv_a,INVx1_ASAP7_75t_R,15.282,69.930,FS,no
spare_g21,inv_b,INVx1_ASAP7_75t_R,15.228,70.200,N,no
spare_g21,inv_c,INVx1_ASAP7_75t_R,15.444,70.470,FS,no
spare_g21,nand2,NAND2x1_ASAP7_75t_R,15.444,69.930,FS,no
spare_g21,nor2,NOR2x1_ASAP7_75t_R,15.606,70.470,FS,no
spare_g21,nor3,NOR3x1_ASAP7_75t_R,16.686,69.660,N,no
spare_g21,tie_high,TIEHIx1_ASAP7_75t_R,18.684,69.390,FS,no
spare_g21,tie_low_a,TIELOx1_ASAP7_75t_R,17.118,69.120,N,no
spare_g21,tie_low_b,TIELOx1_ASAP7_75t_R,18.144,70.200,N,no
spare_g21,xor2,XOR2x2_ASAP7_75t_R,16.524,69.120,N,no
spare_g22,and2,AND2x2_ASAP7_75t_R,24.570,72.360,N,no
spare_g22,and4,AND4x1_ASAP7_75t_R,25.056,73.440,N,no
spare_g22,and5,AND5x1_ASAP7_75t_R,25.758,72.900,N,no
spare_g22,ao21,AO21x1_ASAP7_75t_R,24.516,72.630,FS,no
spare_g22,ao22,AO22x1_ASAP7_75t_R,24.570,73.440,N,no
spare_g22,buf,BUFx4_ASAP7_75t_R,24.138,72.630,FS,no
spare_g22,flop_a,SDFHx1_ASAP7_75t_R,24.840,73.710,FS,no
spare_g22,flop_b,SDFHx1_ASAP7_75t_R,26.676,71.550,FS,no
spare_g22,hold,HB1xp67_ASAP7_75t_R,25.542,72.900,N,no
spare_g22,inv_a,INVx1_ASAP7_75t_R,23.976,72.630,FS,no
spare_g22,inv_b,INVx1_ASAP7_75t_R,23.706,72.900,N,no
spare_g22,inv_c,INVx1_ASAP7_75t_R,24.084,73.440,N,no
spare_g22,nand2,NAND2x1_ASAP7_75t_R,23.868,72.900,N,no
spare_g22,nor2,NOR2x1_ASAP7_75t_R,24.246,73.440,N,no
spare_g22,nor3,NOR3x1_ASAP7_75t_R,24.894,72.360,N,no
spare_g22,tie_high,TIEHIx1_ASAP7_75t_R,27.432,72.360,N,no
spare_g22,tie_low_a,TIELOx1_ASAP7_75t_R,25.758,72.630,FS,no
spare_g22,tie_low_b,TIELOx1_ASAP7_75t_R,26.784,73.710,FS,no
spare_g22,xor2,XOR2x2_ASAP7_75t_R,24.840,72.630,FS,no
spare_g23,and2,AND2x2_ASAP7_75t_R,44.064,73.440,N,no
spare_g23,and4,AND4x1_ASAP7_75t_R,44.604,74.520,N,no
spare_g23,and5,AND5x1_ASAP7_75t_R,45.036,73.710,FS,no
spare_g23,ao21,AO21x1_ASAP7_75t_R,43.524,74.250,FS,no
spare_g23,ao22,AO22x1_ASAP7_75t_R,43.956,74.520,N,no
spare_g23,buf,BUFx4_ASAP7_75t_R,43.686,73.440,N,no
spare_g23,flop_a,SDFHx1_ASAP7_75t_R,45.576,74.790,FS,no
spare_g23,flop_b,SDFHx1_ASAP7_75t_R,45.414,73.440,N,no
spare_g23,hold,HB1xp67_ASAP7_75t_R,45.090,73.980,N,no
spare_g23,inv_a,INVx1_ASAP7_75t_R,43.524,73.710,FS,no
spare_g23,inv_b,INVx1_ASAP7_75t_R,43.416,73.980,N,no
spare_g23,inv_c,INVx1_ASAP7_75t_R,43.362,74.250,FS,no
spare_g23,nand2,NAND2x1_ASAP7_75t_R,43.578,73.980,N,no
spare_g23,nor2,NOR2x1_ASAP7_75t_R,43.632,74.520,N,no
spare_g23,nor3,NOR3x1_ASAP7_75t_R,44.442,74.250,FS,no
spare_g23,tie_high,TIEHIx1_ASAP7_75t_R,46.764,73.440,N,no
spare_g23,tie_low_a,TIELOx1_ASAP7_75t_R,45.144,74.250,FS,no
spare_g23,tie_low_b,TIELOx1_ASAP7_75t_R,45.954,73.710,FS,no
spare_g23,xor2,XOR2x2_ASAP7_75t_R,44.388,73.440,N,no
spare_g24,and2,AND2x2_ASAP7_75t_R,45.090,71.280,N,no
spare_g24,and4,AND4x1_ASAP7_75t_R,46.008,71.280,N,no
spare_g24,and5,AND5x1_ASAP7_75t_R,46.440,71.010,FS,no
spare_g24,ao21,AO21x1_ASAP7_75t_R,44.766,71.280,N,no
spare_g24,ao22,AO22x1_ASAP7_75t_R,44.280,71.280,N,no
spare_g24,buf,BUFx4_ASAP7_75t_R,43.902,71.280,N,no
spare_g24,flop_a,SDFHx1_ASAP7_75t_R,46.872,71.010,FS,no
spare_g24,flop_b,SDFHx1_ASAP7_75t_R,46.872,70.740,N,no
spare_g24,hold,HB1xp67_ASAP7_75t_R,46.224,71.010,FS,no
spare_g24,inv_a,INVx1_ASAP7_75t_R,44.334,70.470,FS,no
spare_g24,inv_b,INVx1_ASAP7_75t_R,44.010,70.740,N,no
spare_g24,inv_c,INVx1_ASAP7_75t_R,44.280,71.550,FS,no
spare_g24,nand2,NAND2x1_ASAP7_75t_R,44.766,71.550,FS,no
spare_g24,nor2,NOR2x1_ASAP7_75t_R,44.442,71.550,FS,no
spare_g24,nor3,NOR3x1_ASAP7_75t_R,45.414,71.280,N,no
spare_g24,tie_high,TIEHIx1_ASAP7_75t_R,47.790,70.470,FS,no
spare_g24,tie_low_a,TIELOx1_ASAP7_75t_R,46.386,71.280,N,no
spare_g24,tie_low_b,TIELOx1_ASAP7_75t_R,47.304,70.470,FS,no
spare_g24,xor2,XOR2x2_ASAP7_75t_R,45.846,70.740,N,no
spare_g25,and2,AND2x2_ASAP7_75t_R,4.104,76.950,FS,no
spare_g25,and4,AND4x1_ASAP7_75t_R,4.536,77.490,FS,no
spare_g25,and5,AND5x1_ASAP7_75t_R,4.914,76.680,N,no
spare_g25,ao21,AO21x1_ASAP7_75t_R,3.888,77.220,N,no
spare_g25,ao22,AO22x1_ASAP7_75t_R,4.050,77.490,FS,no
spare_g25,buf,BUFx4_ASAP7_75t_R,3.726,76.950,FS,no
spare_g25,flop_a,SDFHx1_ASAP7_75t_R,4.806,77.220,N,no
spare_g25,flop_b,SDFHx1_ASAP7_75t_R,5.076,76.950,FS,no
spare_g25,hold,HB1xp67_ASAP7_75t_R,4.968,77.490,FS,no
spare_g25,inv_a,INVx1_ASAP7_75t_R,3.564,76.950,FS,no
spare_g25,inv_b,INVx1_ASAP7_75t_R,3.402,77.220,N,no
spare_g25,inv_c,INVx1_ASAP7_75t_R,3.564,77.490,FS,no
spare_g25,nand2,NAND2x1_ASAP7_75t_R,3.564,77.220,N,no
spare_g25,nor2,NOR2x1_ASAP7_75t_R,3.726,77.490,FS,no
spare_g25,nor3,NOR3x1_ASAP7_75t_R,4.212,77.220,N,no
spare_g25,tie_high,TIEHIx1_ASAP7_75t_R,6.642,76.680,N,no
spare_g25,tie_low_a,TIELOx1_ASAP7_75t_R,5.184,77.490,FS,no
spare_g25,tie_low_b,TIELOx1_ASAP7_75t_R,6.264,77.760,N,no
spare_g25,xor2,XOR2x2_ASAP7_75t_R,4.320,76.680,N,no
spare_g26,and2,AND2x2_ASAP7_75t_R,13.878,78.840,N,no
spare_g26,and4,AND4x1_ASAP7_75t_R,14.904,79.110,FS,no
spare_g26,and5,AND5x1_ASAP7_75t_R,14.904,77.220,N,no
spare_g26,ao21,AO21x1_ASAP7_75t_R,14.094,79.110,FS,no
spare_g26,ao22,AO22x1_ASAP7_75t_R,14.418,79.110,FS,no
spare_g26,buf,BUFx4_ASAP7_75t_R,13.230,78.300,N,no
spare_g26,flop_a,SDFHx1_ASAP7_75t_R,14.202,78.840,N,no
spare_g26,flop_b,SDFHx1_ASAP7_75t_R,15.228,78.030,FS,no
spare_g26,hold,HB1xp67_ASAP7_75t_R,15.714,78.570,FS,no
spare_g26,inv_a,INVx1_ASAP7_75t_R,13.068,78.300,N,no
spare_g26,inv_b,INVx1_ASAP7_75t_R,12.960,77.760,N,no
spare_g26,inv_c,INVx1_ASAP7_75t_R,13.068,78.840,N,no
spare_g26,nand2,NAND2x1_ASAP7_75t_R,12.420,78.840,N,no
spare_g26,nor2,NOR2x1_ASAP7_75t_R,12.744,78.840,N,no
spare_g26,nor3,NOR3x1_ASAP7_75t_R,14.634,78.030,FS,no
spare_g26,tie_high,TIEHIx1_ASAP7_75t_R,16.524,77.490,FS,no
spare_g26,tie_low_a,TIELOx1_ASAP7_75t_R,15.120,78.300,N,no
spare_g26,tie_low_b,TIELOx1_ASAP7_75t_R,15.984,78.570,FS,no
spare_g26,xor2,XOR2x2_ASAP7_75t_R,14.526,78.300,N,no
spare_g27,and2,AND2x2_ASAP7_75t_R,15.768,84.510,FS,no
spare_g27,and4,AND4x1_ASAP7_75t_R,17.010,85.320,N,no
spare_g27,and5,AND5x1_ASAP7_75t_R,16.740,83.970,FS,no
spare_g27,ao21,AO21x1_ASAP7_75t_R,15.930,84.240,N,no
spare_g27,ao22,AO22x1_ASAP7_75t_R,15.876,84.780,N,no
spare_g27,buf,BUFx4_ASAP7_75t_R,15.390,84.510,FS,no
spare_g27,flop_a,SDFHx1_ASAP7_75t_R,16.794,85.860,N,no
spare_g27,flop_b,SDFHx1_ASAP7_75t_R,17.172,83.970,FS,no
spare_g27,hold,HB1xp67_ASAP7_75t_R,16.686,84.510,FS,no
spare_g27,inv_a,INVx1_ASAP7_75t_R,15.228,84.510,FS,no
spare_g27,inv_b,INVx1_ASAP7_75t_R,15.228,85.050,FS,no
spare_g27,inv_c,INVx1_ASAP7_75t_R,15.390,84.780,N,no
spare_g27,nand2,NAND2x1_ASAP7_75t_R,15.390,85.050,FS,no
spare_g27,nor2,NOR2x1_ASAP7_75t_R,15.552,84.780,N,no
spare_g27,nor3,NOR3x1_ASAP7_75t_R,14.796,84.780,N,no
spare_g27,tie_high,TIEHIx1_ASAP7_75t_R,18.684,84.510,FS,no
spare_g27,tie_low_a,TIELOx1_ASAP7_75t_R,17.820,85.050,FS,no
spare_g27,tie_low_b,TIELOx1_ASAP7_75t_R,18.144,85.050,FS,no
spare_g27,xor2,XOR2x2_ASAP7_75t_R,16.092,84.510,FS,no
spare_g28,and2,AND2x2_ASAP7_75t_R,32.562,75.060,N,no
spare_g28,and4,AND4x1_ASAP7_75t_R,32.616,76.410,FS,no
spare_g28,and5,AND5x1_ASAP7_75t_R,33.804,75.330,FS,no
spare_g28,ao21,AO21x1_ASAP7_75t_R,31.104,75.600,N,no
spare_g28,ao22,AO22x1_ASAP7_75t_R,30.618,75.600,N,no
spare_g28,buf,BUFx4_ASAP7_75t_R,31.428,74.520,N,no
spare_g28,flop_a,SDFHx1_ASAP7_75t_R,32.454,77.220,N,no
spare_g28,flop_b,SDFHx1_ASAP7_75t_R,34.236,76.140,N,no
spare_g28,hold,HB1xp67_ASAP7_75t_R,33.588,75.330,FS,no
spare_g28,inv_a,INVx1_ASAP7_75t_R,31.266,74.520,N,no
spare_g28,inv_b,INVx1_ASAP7_75t_R,31.590,75.060,N,no
spare_g28,inv_c,INVx1_ASAP7_75t_R,31.428,75.600,N,no
spare_g28,nand2,NAND2x1_ASAP7_75t_R,31.752,75.060,N,no
spare_g28,nor2,NOR2x1_ASAP7_75t_R,31.590,75.600,N,no
spare_g28,nor3,NOR3x1_ASAP7_75t_R,30.996,75.060,N,no
spare_g28,tie_high,TIEHIx1_ASAP7_75t_R,34.884,74.520,N,no
spare_g28,tie_low_a,TIELOx1_ASAP7_75t_R,33.912,74.520,N,no
spare_g28,tie_low_b,TIELOx1_ASAP7_75t_R,34.344,75.600,N,no
spare_g28,xor2,XOR2x2_ASAP7_75t_R,30.402,75.060,N,no
spare_g29,and2,AND2x2_ASAP7_75t_R,58.914,81.540,N,no
spare_g29,and4,AND4x1_ASAP7_75t_R,61.398,82.080,N,no
spare_g29,and5,AND5x1_ASAP7_75t_R,61.776,82.080,N,no
spare_g29,ao21,AO21x1_ASAP7_75t_R,59.022,82.350,FS,no
spare_g29,ao22,AO22x1_ASAP7_75t_R,59.994,82.620,N,no
spare_g29,buf,BUFx4_ASAP7_75t_R,59.886,80.190,FS,no
spare_g29,flop_a,SDFHx1_ASAP7_75t_R,59.400,81.810,FS,no
spare_g29,flop_b,SDFHx1_ASAP7_75t_R,62.262,82.890,FS,no
spare_g29,hold,HB1xp67_ASAP7_75t_R,60.750,81.810,FS,no
spare_g29,inv_a,INVx1_ASAP7_75t_R,59.778,80.730,FS,no
spare_g29,inv_b,INVx1_ASAP7_75t_R,60.210,81.540,N,no
spare_g29,inv_c,INVx1_ASAP7_75t_R,59.346,82.080,N,no
spare_g29,nand2,NAND2x1_ASAP7_75t_R,58.698,82.350,FS,no
spare_g29,nor2,NOR2x1_ASAP7_75t_R,58.698,82.080,N,no
spare_g29,nor3,NOR3x1_ASAP7_75t_R,60.534,80.730,FS,no
spare_g29,tie_high,TIEHIx1_ASAP7_75t_R,62.964,81.270,FS,no
spare_g29,tie_low_a,TIELOx1_ASAP7_75t_R,60.966,81.540,N,no
spare_g29,tie_low_b,TIELOx1_ASAP7_75t_R,62.154,81.810,FS,no
spare_g29,xor2,XOR2x2_ASAP7_75t_R,59.940,80.730,FS,no
spare_g30,and2,AND2x2_ASAP7_75t_R,99.684,84.240,N,no
spare_g30,and4,AND4x1_ASAP7_75t_R,99.576,85.860,N,no
spare_g30,and5,AND5x1_ASAP7_75t_R,100.062,83.700,N,no
spare_g30,ao21,AO21x1_ASAP7_75t_R,98.712,83.970,FS,no
spare_g30,ao22,AO22x1_ASAP7_75t_R,98.928,85.590,FS,no
spare_g30,buf,BUFx4_ASAP7_75t_R,98.064,84.510,FS,no
spare_g30,flop_a,SDFHx1_ASAP7_75t_R,100.062,85.590,FS,no
spare_g30,flop_b,SDFHx1_ASAP7_75t_R,97.254,85.590,FS,no
spare_g30,hold,HB1xp67_ASAP7_75t_R,100.224,84.240,N,no
spare_g30,inv_a,INVx1_ASAP7_75t_R,98.442,84.510,FS,no
spare_g30,inv_b,INVx1_ASAP7_75t_R,98.388,84.780,N,no
spare_g30,inv_c,INVx1_ASAP7_75t_R,98.982,85.050,FS,no
spare_g30,nand2,NAND2x1_ASAP7_75t_R,98.064,84.780,N,no
spare_g30,nor2,NOR2x1_ASAP7_75t_R,98.604,85.590,FS,no
spare_g30,nor3,NOR3x1_ASAP7_75t_R,99.414,85.590,FS,no
spare_g30,tie_high,TIEHIx1_ASAP7_75t_R,101.952,84.510,FS,no
spare_g30,tie_low_a,TIELOx1_ASAP7_75t_R,100.818,84.780,N,no
spare_g30,tie_low_b,TIELOx1_ASAP7_75t_R,101.088,84.780,N,no
spare_g30,xor2,XOR2x2_ASAP7_75t_R,100.062,84.780,N,no
spare_g31,and2,AND2x2_ASAP7_75t_R,2.268,90.720,N,no
spare_g31,and4,AND4x1_ASAP7_75t_R,2.592,91.800,N,no
spare_g31,and5,AND5x1_ASAP7_75t_R,2.862,90.990,FS,no
spare_g31,ao21,AO21x1_ASAP7_75t_R,2.268,91.260,N,no
spare_g31,ao22,AO22x1_ASAP7_75t_R,2.430,91.530,FS,no
spare_g31,buf,BUFx4_ASAP7_75t_R,2.592,90.720,N,no
spare_g31,flop_a,SDFHx1_ASAP7_75t_R,2.916,91.530,FS,no
spare_g31,flop_b,SDFHx1_ASAP7_75t_R,3.294,90.990,FS,no
spare_g31,hold,HB1xp67_ASAP7_75t_R,2.916,91.260,N,no
spare_g31,inv_a,INVx1_ASAP7_75t_R,2.268,90.450,FS,no
spare_g31,inv_b,INVx1_ASAP7_75t_R,2.268,91.530,FS,no
spare_g31,inv_c,INVx1_ASAP7_75t_R,2.268,92.070,FS,no
spare_g31,nand2,NAND2x1_ASAP7_75t_R,2.592,91.260,N,no
spare_g31,nor2,NOR2x1_ASAP7_75t_R,2.268,91.800,N,no
spare_g31,nor3,NOR3x1_ASAP7_75t_R,3.294,91.260,N,no
spare_g31,tie_high,TIEHIx1_ASAP7_75t_R,4.644,90.990,FS,no
spare_g31,tie_low_a,TIELOx1_ASAP7_75t_R,3.132,91.260,N,no
spare_g31,tie_low_b,TIELOx1_ASAP7_75t_R,4.266,91.530,FS,no
spare_g31,xor2,XOR2x2_ASAP7_75t_R,2.268,90.990,FS,no
spare_g32,and2,AND2x2_ASAP7_75t_R,23.058,85.590,FS,no
spare_g32,and4,AND4x1_ASAP7_75t_R,23.274,86.130,FS,no
spare_g32,and5,AND5x1_ASAP7_75t_R,24.462,85.590,FS,no
spare_g32,ao21,AO21x1_ASAP7_75t_R,23.220,86.400,N,no
spare_g32,ao22,AO22x1_ASAP7_75t_R,22.788,86.130,FS,no
spare_g32,buf,BUFx4_ASAP7_75t_R,22.680,85.590,FS,no
spare_g32,flop_a,SDFHx1_ASAP7_75t_R,23.166,86.940,N,no
spare_g32,flop_b,SDFHx1_ASAP7_75t_R,24.030,87.480,N,no
spare_g32,hold,HB1xp67_ASAP7_75t_R,24.570,85.860,N,no
spare_g32,inv_a,INVx1_ASAP7_75t_R,22.734,85.860,N,no
spare_g32,inv_b,INVx1_ASAP7_75t_R,22.572,85.860,N,no
spare_g32,inv_c,INVx1_ASAP7_75t_R,22.626,86.130,FS,no
spare_g32,nand2,NAND2x1_ASAP7_75t_R,22.896,85.860,N,no
spare_g32,nor2,NOR2x1_ASAP7_75t_R,22.896,86.400,N,no
spare_g32,nor3,NOR3x1_ASAP7_75t_R,24.894,85.590,FS,no
spare_g32,tie_high,TIEHIx1_ASAP7_75t_R,25.596,85.320,N,no
spare_g32,tie_low_a,TIELOx1_ASAP7_75t_R,24.462,86.130,FS,no
spare_g32,tie_low_b,TIELOx1_ASAP7_75t_R,25.434,85.320,N,no
spare_g32,xor2,XOR2x2_ASAP7_75t_R,23.598,85.590,FS,no
spare_g33,and2,AND2x2_ASAP7_75t_R,32.184,90.720,N,no
spare_g33,and4,AND4x1_ASAP7_75t_R,32.616,92.070,FS,no
spare_g33,and5,AND5x1_ASAP7_75t_R,33.210,90.990,FS,no
spare_g33,ao21,AO21x1_ASAP7_75t_R,31.752,91.530,FS,no
spare_g33,ao22,AO22x1_ASAP7_75t_R,31.266,91.530,FS,no
spare_g33,buf,BUFx4_ASAP7_75t_R,31.158,91.260,N,no
spare_g33,flop_a,SDFHx1_ASAP7_75t_R,31.644,90.990,FS,no
spare_g33,flop_b,SDFHx1_ASAP7_75t_R,30.294,90.990,FS,no
spare_g33,hold,HB1xp67_ASAP7_75t_R,32.994,90.990,FS,no
spare_g33,inv_a,INVx1_ASAP7_75t_R,31.428,90.720,N,no
spare_g33,inv_b,INVx1_ASAP7_75t_R,31.536,91.260,N,no
spare_g33,inv_c,INVx1_ASAP7_75t_R,31.590,91.800,N,no
spare_g33,nand2,NAND2x1_ASAP7_75t_R,31.698,91.260,N,no
spare_g33,nor2,NOR2x1_ASAP7_75t_R,31.752,91.800,N,no
spare_g33,nor3,NOR3x1_ASAP7_75t_R,32.076,91.800,N,no
spare_g33,tie_high,TIEHIx1_ASAP7_75t_R,34.884,90.990,FS,no
spare_g33,tie_low_a,TIELOx1_ASAP7_75t_R,33.588,91.260,N,no
spare_g33,tie_low_b,TIELOx1_ASAP7_75t_R,34.344,91.530,FS,no
spare_g33,xor2,XOR2x2_ASAP7_75t_R,31.590,90.720,N,no
spare_g34,and2,AND2x2_ASAP7_75t_R,53.892,104.760,N,no
spare_g34,and4,AND4x1_ASAP7_75t_R,52.704,104.490,FS,no
spare_g34,and5,AND5x1_ASAP7_75t_R,54.756,104.490,FS,no
spare_g34,ao21,AO21x1_ASAP7_75t_R,52.866,103.410,FS,no
spare_g34,ao22,AO22x1_ASAP7_75t_R,52.218,104.490,FS,no
spare_g34,buf,BUFx4_ASAP7_75t_R,53.838,103.950,FS,no
spare_g34,flop_a,SDFHx1_ASAP7_75t_R,53.406,104.490,FS,no
spare_g34,flop_b,SDFHx1_ASAP7_75t_R,55.728,105.030,FS,no
spare_g34,hold,HB1xp67_ASAP7_75t_R,55.350,104.490,FS,no
spare_g34,inv_a,INVx1_ASAP7_75t_R,53.298,103.950,FS,no
spare_g34,inv_b,INVx1_ASAP7_75t_R,53.082,104.490,FS,no
spare_g34,inv_c,INVx1_ASAP7_75t_R,53.838,103.680,N,no
spare_g34,nand2,NAND2x1_ASAP7_75t_R,52.542,103.410,FS,no
spare_g34,nor2,NOR2x1_ASAP7_75t_R,52.218,105.030,FS,no
spare_g34,nor3,NOR3x1_ASAP7_75t_R,55.566,104.490,FS,no
spare_g34,tie_high,TIEHIx1_ASAP7_75t_R,56.214,103.950,FS,no
spare_g34,tie_low_a,TIELOx1_ASAP7_75t_R,54.702,103.950,FS,no
spare_g34,tie_low_b,TIELOx1_ASAP7_75t_R,56.160,104.760,N,no
spare_g34,xor2,XOR2x2_ASAP7_75t_R,54.216,104.760,N,no
spare_g35,and2,AND2x2_ASAP7_75t_R,69.714,105.030,FS,no
spare_g35,and4,AND4x1_ASAP7_75t_R,70.362,105.030,FS,no
spare_g35,and5,AND5x1_ASAP7_75t_R,70.632,103.950,FS,no
spare_g35,ao21,AO21x1_ASAP7_75t_R,70.038,105.030,FS,no
spare_g35,ao22,AO22x1_ASAP7_75t_R,70.038,104.490,FS,no
spare_g35,buf,BUFx4_ASAP7_75t_R,68.688,103.410,FS,no
spare_g35,flop_a,SDFHx1_ASAP7_75t_R,70.740,105.030,FS,no
spare_g35,flop_b,SDFHx1_ASAP7_75t_R,72.090,105.030,FS,no
spare_g35,hold,HB1xp67_ASAP7_75t_R,71.388,103.950,FS,no
spare_g35,inv_a,INVx1_ASAP7_75t_R,69.768,103.950,FS,no
spare_g35,inv_b,INVx1_ASAP7_75t_R,68.688,104.760,N,no
spare_g35,inv_c,INVx1_ASAP7_75t_R,68.850,104.760,N,no
spare_g35,nand2,NAND2x1_ASAP7_75t_R,69.066,105.030,FS,no
spare_g35,nor2,NOR2x1_ASAP7_75t_R,69.390,105.030,FS,no
spare_g35,nor3,NOR3x1_ASAP7_75t_R,68.472,105.030,FS,no
spare_g35,tie_high,TIEHIx1_ASAP7_75t_R,72.630,104.220,N,no
spare_g35,tie_low_a,TIELOx1_ASAP7_75t_R,71.064,104.220,N,no
spare_g35,tie_low_b,TIELOx1_ASAP7_75t_R,71.766,104.760,N,no
spare_g35,xor2,XOR2x2_ASAP7_75t_R,71.604,103.950,FS,no
spare_g36,and2,AND2x2_ASAP7_75t_R,79.650,102.330,FS,no
spare_g36,and4,AND4x1_ASAP7_75t_R,81.108,102.600,N,no
spare_g36,and5,AND5x1_ASAP7_75t_R,81.486,102.600,N,no
spare_g36,ao21,AO21x1_ASAP7_75t_R,78.300,103.680,N,no
spare_g36,ao22,AO22x1_ASAP7_75t_R,79.164,102.330,FS,no
spare_g36,buf,BUFx4_ASAP7_75t_R,78.786,102.330,FS,no
spare_g36,flop_a,SDFHx1_ASAP7_75t_R,80.136,103.680,N,no
spare_g36,flop_b,SDFHx1_ASAP7_75t_R,81.324,102.870,FS,no
spare_g36,hold,HB1xp67_ASAP7_75t_R,80.514,102.870,FS,no
spare_g36,inv_a,INVx1_ASAP7_75t_R,79.002,103.410,FS,no
spare_g36,inv_b,INVx1_ASAP7_75t_R,78.570,102.870,FS,no
spare_g36,inv_c,INVx1_ASAP7_75t_R,78.624,103.680,N,no
spare_g36,nand2,NAND2x1_ASAP7_75t_R,78.246,102.870,FS,no
spare_g36,nor2,NOR2x1_ASAP7_75t_R,78.570,103.950,FS,no
spare_g36,nor3,NOR3x1_ASAP7_75t_R,80.676,103.410,FS,no
spare_g36,tie_high,TIEHIx1_ASAP7_75t_R,82.674,102.600,N,no
spare_g36,tie_low_a,TIELOx1_ASAP7_75t_R,80.946,102.600,N,no
spare_g36,tie_low_b,TIELOx1_ASAP7_75t_R,81.864,103.680,N,no
spare_g36,xor2,XOR2x2_ASAP7_75t_R,80.730,102.870,FS,no
spare_g37,and2,AND2x2_ASAP7_75t_R,152.064,96.390,FS,no
spare_g37,and4,AND4x1_ASAP7_75t_R,152.496,96.930,FS,no
spare_g37,and5,AND5x1_ASAP7_75t_R,152.982,96.390,FS,no
spare_g37,ao21,AO21x1_ASAP7_75t_R,152.010,96.660,N,no
spare_g37,ao22,AO22x1_ASAP7_75t_R,152.010,96.930,FS,no
spare_g37,buf,BUFx4_ASAP7_75t_R,151.686,96.390,FS,no
spare_g37,flop_a,SDFHx1_ASAP7_75t_R,152.874,96.930,FS,no
spare_g37,flop_b,SDFHx1_ASAP7_75t_R,153.414,96.390,FS,no
spare_g37,hold,HB1xp67_ASAP7_75t_R,152.928,96.660,N,no
spare_g37,inv_a,INVx1_ASAP7_75t_R,151.524,96.390,FS,no
spare_g37,inv_b,INVx1_ASAP7_75t_R,151.524,96.660,N,no
spare_g37,inv_c,INVx1_ASAP7_75t_R,151.524,96.930,FS,no
spare_g37,nand2,NAND2x1_ASAP7_75t_R,151.686,96.660,N,no
spare_g37,nor2,NOR2x1_ASAP7_75t_R,151.686,96.930,FS,no
spare_g37,nor3,NOR3x1_ASAP7_75t_R,152.334,96.660,N,no
spare_g37,tie_high,TIEHIx1_ASAP7_75t_R,154.764,96.390,FS,no
spare_g37,tie_low_a,TIELOx1_ASAP7_75t_R,153.144,96.660,N,no
spare_g37,tie_low_b,TIELOx1_ASAP7_75t_R,154.224,96.930,FS,no
spare_g37,xor2,XOR2x2_ASAP7_75t_R,152.388,96.390,FS,no
spare_g38,and2,AND2x2_ASAP7_75t_R,90.288,104.220,N,no
spare_g38,and4,AND4x1_ASAP7_75t_R,91.422,104.220,N,no
spare_g38,and5,AND5x1_ASAP7_75t_R,91.800,104.490,FS,no
spare_g38,ao21,AO21x1_ASAP7_75t_R,90.612,104.220,N,no
spare_g38,ao22,AO22x1_ASAP7_75t_R,90.936,104.220,N,no
spare_g38,buf,BUFx4_ASAP7_75t_R,88.776,104.220,N,no
spare_g38,flop_a,SDFHx1_ASAP7_75t_R,89.046,105.030,FS,no
spare_g38,flop_b,SDFHx1_ASAP7_75t_R,92.826,105.030,FS,no
spare_g38,hold,HB1xp67_ASAP7_75t_R,90.990,105.030,FS,no
spare_g38,inv_a,INVx1_ASAP7_75t_R,89.640,104.220,N,no
spare_g38,inv_b,INVx1_ASAP7_75t_R,89.478,104.220,N,no
spare_g38,inv_c,INVx1_ASAP7_75t_R,90.126,104.220,N,no
spare_g38,nand2,NAND2x1_ASAP7_75t_R,89.154,104.220,N,no
spare_g38,nor2,NOR2x1_ASAP7_75t_R,89.802,104.220,N,no
spare_g38,nor3,NOR3x1_ASAP7_75t_R,90.396,105.030,FS,no
spare_g38,tie_high,TIEHIx1_ASAP7_75t_R,93.204,104.760,N,no
spare_g38,tie_low_a,TIELOx1_ASAP7_75t_R,92.070,105.030,FS,no
spare_g38,tie_low_b,TIELOx1_ASAP7_75t_R,92.664,105.030,FS,no
spare_g38,xor2,XOR2x2_ASAP7_75t_R,91.206,105.030,FS,no
