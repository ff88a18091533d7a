group,kind,master,x,y,orientation,used
spare_g00,and2,AND2x2_ASAP7_75t_R,18.144,5.130,FS,no
spare_g00,and4,AND4x1_ASAP7_75t_R,18.738,6.750,FS,no
spare_g00,and5,AND5x1_ASAP7_75t_R,19.062,5.130,FS,no
spare_g00,ao21,AO21x1_ASAP7_75t_R,17.712,5.670,FS,no
spare_g00,ao22,AO22x1_ASAP7_75t_R,18.684,6.480,N,no
spare_g00,buf,BUFx4_ASAP7_75t_R,17.010,5.670,FS,no
spare_g00,flop_a,SDFHx1_ASAP7_75t_R,19.116,5.400,N,no
spare_g00,flop_b,SDFHx1_ASAP7_75t_R,17.766,5.400,N,no
spare_g00,hold,HB1xp67_ASAP7_75t_R,19.008,6.210,FS,no
spare_g00,inv_a,INVx1_ASAP7_75t_R,17.604,5.400,N,no
spare_g00,inv_b,INVx1_ASAP7_75t_R,17.226,5.940,N,no
spare_g00,inv_c,INVx1_ASAP7_75t_R,16.902,6.210,FS,no
spare_g00,nand2,NAND2x1_ASAP7_75t_R,17.388,5.670,FS,no
spare_g00,nor2,NOR2x1_ASAP7_75t_R,16.902,5.940,N,no
spare_g00,nor3,NOR3x1_ASAP7_75t_R,18.414,6.210,FS,no
spare_g00,tie_high,TIEHIx1_ASAP7_75t_R,21.060,5.670,FS,no
spare_g00,tie_low_a,TIELOx1_ASAP7_75t_R,19.386,5.670,FS,no
spare_g00,tie_low_b,TIELOx1_ASAP7_75t_R,21.006,6.210,FS,no
spare_g00,xor2,XOR2x2_ASAP7_75t_R,18.468,5.130,FS,no
spare_g01,and2,AND2x2_ASAP7_75t_R,60.534,9.720,N,no
spare_g01,and4,AND4x1_ASAP7_75t_R,60.750,11.070,FS,no
spare_g01,and5,AND5x1_ASAP7_75t_R,61.182,9.990,FS,no
spare_g01,ao21,AO21x1_ASAP7_75t_R,60.858,10.260,N,no
spare_g01,ao22,AO22x1_ASAP7_75t_R,61.182,10.260,N,no
spare_g01,buf,BUFx4_ASAP7_75t_R,60.156,9.720,N,no
spare_g01,flop_a,SDFHx1_ASAP7_75t_R,61.614,10.530,FS,no
spare_g01,flop_b,SDFHx1_ASAP7_75t_R,61.614,9.990,FS,no
spare_g01,hold,HB1xp67_ASAP7_75t_R,61.236,10.530,FS,no
spare_g01,inv_a,INVx1_ASAP7_75t_R,59.670,9.990,FS,no
spare_g01,inv_b,INVx1_ASAP7_75t_R,59.670,9.450,FS,no
spare_g01,inv_c,INVx1_ASAP7_75t_R,59.508,9.450,FS,no
spare_g01,nand2,NAND2x1_ASAP7_75t_R,59.184,10.800,N,no
spare_g01,nor2,NOR2x1_ASAP7_75t_R,60.534,10.260,N,no
spare_g01,nor3,NOR3x1_ASAP7_75t_R,61.668,10.260,N,no
spare_g01,tie_high,TIEHIx1_ASAP7_75t_R,62.964,9.990,FS,no
spare_g01,tie_low_a,TIELOx1_ASAP7_75t_R,61.452,10.530,FS,no
spare_g01,tie_low_b,TIELOx1_ASAP7_75t_R,62.424,10.260,N,no
spare_g01,xor2,XOR2x2_ASAP7_75t_R,60.858,9.720,N,no
spare_g02,and2,AND2x2_ASAP7_75t_R,105.624,11.340,N,no
spare_g02,and4,AND4x1_ASAP7_75t_R,106.056,13.230,FS,no
spare_g02,and5,AND5x1_ASAP7_75t_R,106.704,12.420,N,no
spare_g02,ao21,AO21x1_ASAP7_75t_R,105.732,13.230,FS,no
spare_g02,ao22,AO22x1_ASAP7_75t_R,105.894,12.960,N,no
spare_g02,buf,BUFx4_ASAP7_75t_R,105.084,12.690,FS,no
spare_g02,flop_a,SDFHx1_ASAP7_75t_R,106.434,13.230,FS,no
spare_g02,flop_b,SDFHx1_ASAP7_75t_R,106.974,12.960,N,no
spare_g02,hold,HB1xp67_ASAP7_75t_R,106.596,12.690,FS,no
spare_g02,inv_a,INVx1_ASAP7_75t_R,104.922,12.690,FS,no
spare_g02,inv_b,INVx1_ASAP7_75t_R,104.274,12.690,FS,no
spare_g02,inv_c,INVx1_ASAP7_75t_R,104.436,12.690,FS,no
spare_g02,nand2,NAND2x1_ASAP7_75t_R,105.570,12.960,N,no
spare_g02,nor2,NOR2x1_ASAP7_75t_R,105.624,13.500,N,no
spare_g02,nor3,NOR3x1_ASAP7_75t_R,106.380,12.960,N,no
spare_g02,tie_high,TIEHIx1_ASAP7_75t_R,108.216,11.610,FS,no
spare_g02,tie_low_a,TIELOx1_ASAP7_75t_R,106.758,12.150,FS,no
spare_g02,tie_low_b,TIELOx1_ASAP7_75t_R,107.730,12.690,FS,no
spare_g02,xor2,XOR2x2_ASAP7_75t_R,105.948,11.340,N,no
spare_g03,and2,AND2x2_ASAP7_75t_R,144.126,10.530,FS,no
spare_g03,and4,AND4x1_ASAP7_75t_R,144.720,11.610,FS,no
spare_g03,and5,AND5x1_ASAP7_75t_R,145.746,10.800,N,no
spare_g03,ao21,AO21x1_ASAP7_75t_R,143.532,11.070,FS,no
spare_g03,ao22,AO22x1_ASAP7_75t_R,144.450,11.340,N,no
spare_g03,buf,BUFx4_ASAP7_75t_R,144.072,11.340,N,no
spare_g03,flop_a,SDFHx1_ASAP7_75t_R,145.584,11.880,N,no
spare_g03,flop_b,SDFHx1_ASAP7_75t_R,146.178,10.800,N,no
spare_g03,hold,HB1xp67_ASAP7_75t_R,145.260,10.800,N,no
spare_g03,inv_a,INVx1_ASAP7_75t_R,143.910,11.340,N,no
spare_g03,inv_b,INVx1_ASAP7_75t_R,143.856,11.070,FS,no
spare_g03,inv_c,INVx1_ASAP7_75t_R,143.046,11.880,N,no
spare_g03,nand2,NAND2x1_ASAP7_75t_R,143.802,11.610,FS,no
spare_g03,nor2,NOR2x1_ASAP7_75t_R,143.532,12.150,FS,no
spare_g03,nor3,NOR3x1_ASAP7_75t_R,144.126,11.610,FS,no
spare_g03,tie_high,TIEHIx1_ASAP7_75t_R,147.204,11.070,FS,no
spare_g03,tie_low_a,TIELOx1_ASAP7_75t_R,145.422,11.880,N,no
spare_g03,tie_low_b,TIELOx1_ASAP7_75t_R,146.664,11.610,FS,no
spare_g03,xor2,XOR2x2_ASAP7_75t_R,145.260,11.340,N,no
spare_g04,and2,AND2x2_ASAP7_75t_R,58.266,15.390,FS,no
spare_g04,and4,AND4x1_ASAP7_75t_R,58.536,16.200,N,no
spare_g04,and5,AND5x1_ASAP7_75t_R,59.022,15.120,N,no
spare_g04,ao21,AO21x1_ASAP7_75t_R,58.050,16.200,N,no
spare_g04,ao22,AO22x1_ASAP7_75t_R,57.834,15.930,FS,no
spare_g04,buf,BUFx4_ASAP7_75t_R,57.888,15.390,FS,no
spare_g04,flop_a,SDFHx1_ASAP7_75t_R,58.914,15.930,FS,no
spare_g04,flop_b,SDFHx1_ASAP7_75t_R,59.454,15.120,N,no
spare_g04,hold,HB1xp67_ASAP7_75t_R,58.968,15.660,N,no
spare_g04,inv_a,INVx1_ASAP7_75t_R,57.402,15.390,FS,no
spare_g04,inv_b,INVx1_ASAP7_75t_R,57.564,15.930,FS,no
spare_g04,inv_c,INVx1_ASAP7_75t_R,57.240,16.200,N,no
spare_g04,nand2,NAND2x1_ASAP7_75t_R,57.726,16.200,N,no
spare_g04,nor2,NOR2x1_ASAP7_75t_R,57.402,16.200,N,no
spare_g04,nor3,NOR3x1_ASAP7_75t_R,58.320,15.930,FS,no
spare_g04,tie_high,TIEHIx1_ASAP7_75t_R,60.804,15.120,N,no
spare_g04,tie_low_a,TIELOx1_ASAP7_75t_R,59.184,15.660,N,no
spare_g04,tie_low_b,TIELOx1_ASAP7_75t_R,60.264,15.930,FS,no
spare_g04,xor2,XOR2x2_ASAP7_75t_R,58.590,15.390,FS,no
spare_g05,and2,AND2x2_ASAP7_75t_R,124.740,22.410,FS,no
spare_g05,and4,AND4x1_ASAP7_75t_R,125.550,23.220,N,no
spare_g05,and5,AND5x1_ASAP7_75t_R,126.036,21.870,FS,no
spare_g05,ao21,AO21x1_ASAP7_75t_R,125.712,21.330,FS,no
spare_g05,ao22,AO22x1_ASAP7_75t_R,125.064,23.220,N,no
spare_g05,buf,BUFx4_ASAP7_75t_R,124.686,20.790,FS,no
spare_g05,flop_a,SDFHx1_ASAP7_75t_R,125.064,22.410,FS,no
spare_g05,flop_b,SDFHx1_ASAP7_75t_R,126.414,21.060,N,no
spare_g05,hold,HB1xp67_ASAP7_75t_R,126.468,22.140,N,no
spare_g05,inv_a,INVx1_ASAP7_75t_R,124.524,21.870,FS,no
spare_g05,inv_b,INVx1_ASAP7_75t_R,124.416,21.600,N,no
spare_g05,inv_c,INVx1_ASAP7_75t_R,123.606,22.140,N,no
spare_g05,nand2,NAND2x1_ASAP7_75t_R,123.552,22.950,FS,no
spare_g05,nor2,NOR2x1_ASAP7_75t_R,123.876,22.950,FS,no
spare_g05,nor3,NOR3x1_ASAP7_75t_R,126.468,21.870,FS,no
spare_g05,tie_high,TIEHIx1_ASAP7_75t_R,127.764,21.600,N,no
spare_g05,tie_low_a,TIELOx1_ASAP7_75t_R,126.684,22.140,N,no
spare_g05,tie_low_b,TIELOx1_ASAP7_75t_R,127.224,22.140,N,no
spare_g05,xor2,XOR2x2_ASAP7_75t_R,125.928,21.600,N,no
spare_g06,and2,AND2x2_ASAP7_75t_R,126.144,44.010,FS,no
spare_g06,and4,AND4x1_ASAP7_75t_R,126.198,45.630,FS,no
spare_g06,and5,AND5x1_ASAP7_75t_R,127.170,43.740,N,no
spare_g06,ao21,AO21x1_ASAP7_75t_R,125.820,44.010,FS,no
spare_g06,ao22,AO22x1_ASAP7_75t_R,125.712,45.630,FS,no
spare_g06,buf,BUFx4_ASAP7_75t_R,125.550,44.820,N,no
spare_g06,flop_a,SDFHx1_ASAP7_75t_R,126.576,45.630,FS,no
spare_g06,flop_b,SDFHx1_ASAP7_75t_R,127.926,45.630,FS,no
spare_g06,hold,HB1xp67_ASAP7_75t_R,127.062,44.820,N,no
spare_g06,inv_a,INVx1_ASAP7_75t_R,125.604,44.280,N,no
spare_g06,inv_b,INVx1_ASAP7_75t_R,125.550,45.360,N,no
spare_g06,inv_c,INVx1_ASAP7_75t_R,125.604,45.900,N,no
spare_g06,nand2,NAND2x1_ASAP7_75t_R,125.388,44.550,FS,no
spare_g06,nor2,NOR2x1_ASAP7_75t_R,125.388,45.630,FS,no
spare_g06,nor3,NOR3x1_ASAP7_75t_R,124.794,45.630,FS,no
spare_g06,tie_high,TIEHIx1_ASAP7_75t_R,129.060,44.550,FS,no
spare_g06,tie_low_a,TIELOx1_ASAP7_75t_R,128.196,44.280,N,no
spare_g06,tie_low_b,TIELOx1_ASAP7_75t_R,128.628,44.820,N,no
spare_g06,xor2,XOR2x2_ASAP7_75t_R,125.928,44.820,N,no
spare_g07,and2,AND2x2_ASAP7_75t_R,2.592,54.540,N,no
spare_g07,and4,AND4x1_ASAP7_75t_R,3.456,54.810,FS,no
spare_g07,and5,AND5x1_ASAP7_75t_R,3.726,54.540,N,no
spare_g07,ao21,AO21x1_ASAP7_75t_R,2.646,54.810,FS,no
spare_g07,ao22,AO22x1_ASAP7_75t_R,2.970,54.810,FS,no
spare_g07,buf,BUFx4_ASAP7_75t_R,2.592,54.270,FS,no
spare_g07,flop_a,SDFHx1_ASAP7_75t_R,2.754,55.080,N,no
spare_g07,flop_b,SDFHx1_ASAP7_75t_R,3.942,54.270,FS,no
spare_g07,hold,HB1xp67_ASAP7_75t_R,3.510,54.540,N,no
spare_g07,inv_a,INVx1_ASAP7_75t_R,2.268,54.270,FS,no
spare_g07,inv_b,INVx1_ASAP7_75t_R,2.430,54.270,FS,no
spare_g07,inv_c,INVx1_ASAP7_75t_R,2.268,55.080,N,no
spare_g07,nand2,NAND2x1_ASAP7_75t_R,2.268,54.540,N,no
spare_g07,nor2,NOR2x1_ASAP7_75t_R,2.430,55.080,N,no
spare_g07,nor3,NOR3x1_ASAP7_75t_R,2.970,54.270,FS,no
spare_g07,tie_high,TIEHIx1_ASAP7_75t_R,5.292,54.270,FS,no
spare_g07,tie_low_a,TIELOx1_ASAP7_75t_R,4.158,54.540,N,no
spare_g07,tie_low_b,TIELOx1_ASAP7_75t_R,4.320,54.540,N,no
spare_g07,xor2,XOR2x2_ASAP7_75t_R,2.916,54.540,N,no
spare_g08,and2,AND2x2_ASAP7_75t_R,40.824,47.790,FS,no
spare_g08,and4,AND4x1_ASAP7_75t_R,41.256,48.600,N,no
spare_g08,and5,AND5x1_ASAP7_75t_R,41.742,47.250,FS,no
spare_g08,ao21,AO21x1_ASAP7_75t_R,40.770,48.330,FS,no
spare_g08,ao22,AO22x1_ASAP7_75t_R,41.094,48.330,FS,no
spare_g08,buf,BUFx4_ASAP7_75t_R,40.446,47.790,FS,no
spare_g08,flop_a,SDFHx1_ASAP7_75t_R,41.580,48.330,FS,no
spare_g08,flop_b,SDFHx1_ASAP7_75t_R,41.364,47.790,FS,no
spare_g08,hold,HB1xp67_ASAP7_75t_R,41.688,48.060,N,no
spare_g08,inv_a,INVx1_ASAP7_75t_R,40.284,47.790,FS,no
spare_g08,inv_b,INVx1_ASAP7_75t_R,40.284,48.330,FS,no
spare_g08,inv_c,INVx1_ASAP7_75t_R,40.122,48.330,FS,no
spare_g08,nand2,NAND2x1_ASAP7_75t_R,40.446,48.330,FS,no
spare_g08,nor2,NOR2x1_ASAP7_75t_R,40.446,48.600,N,no
spare_g08,nor3,NOR3x1_ASAP7_75t_R,41.094,48.060,N,no
spare_g08,tie_high,TIEHIx1_ASAP7_75t_R,44.226,48.060,N,no
spare_g08,tie_low_a,TIELOx1_ASAP7_75t_R,41.904,48.600,N,no
spare_g08,tie_low_b,TIELOx1_ASAP7_75t_R,42.606,48.600,N,no
spare_g08,xor2,XOR2x2_ASAP7_75t_R,41.148,47.520,N,no
spare_g09,and2,AND2x2_ASAP7_75t_R,126.090,54.000,N,no
spare_g09,and4,AND4x1_ASAP7_75t_R,126.522,54.540,N,no
spare_g09,and5,AND5x1_ASAP7_75t_R,127.062,54.270,FS,no
spare_g09,ao21,AO21x1_ASAP7_75t_R,125.766,55.080,N,no
spare_g09,ao22,AO22x1_ASAP7_75t_R,126.090,55.080,N,no
spare_g09,buf,BUFx4_ASAP7_75t_R,125.766,54.270,FS,no
spare_g09,flop_a,SDFHx1_ASAP7_75t_R,127.116,54.810,FS,no
spare_g09,flop_b,SDFHx1_ASAP7_75t_R,127.494,54.540,N,no
spare_g09,hold,HB1xp67_ASAP7_75t_R,127.008,54.540,N,no
spare_g09,inv_a,INVx1_ASAP7_75t_R,125.280,54.270,FS,no
spare_g09,inv_b,INVx1_ASAP7_75t_R,125.280,54.810,FS,no
spare_g09,inv_c,INVx1_ASAP7_75t_R,125.604,55.080,N,no
spare_g09,nand2,NAND2x1_ASAP7_75t_R,125.442,54.270,FS,no
spare_g09,nor2,NOR2x1_ASAP7_75t_R,125.442,54.810,FS,no
spare_g09,nor3,NOR3x1_ASAP7_75t_R,126.414,54.000,N,no
spare_g09,tie_high,TIEHIx1_ASAP7_75t_R,128.844,54.000,N,no
spare_g09,tie_low_a,TIELOx1_ASAP7_75t_R,127.224,54.540,N,no
spare_g09,tie_low_b,TIELOx1_ASAP7_75t_R,128.466,54.810,FS,no
spare_g09,xor2,XOR2x2_ASAP7_75t_R,126.306,54.270,FS,no
spare_g10,and2,AND2x2_ASAP7_75t_R,3.024,63.990,FS,no
spare_g10,and4,AND4x1_ASAP7_75t_R,3.456,64.800,N,no
spare_g10,and5,AND5x1_ASAP7_75t_R,3.942,63.990,FS,no
spare_g10,ao21,AO21x1_ASAP7_75t_R,2.970,64.260,N,no
spare_g10,ao22,AO22x1_ASAP7_75t_R,2.970,64.530,FS,no
spare_g10,buf,BUFx4_ASAP7_75t_R,2.646,63.990,FS,no
spare_g10,flop_a,SDFHx1_ASAP7_75t_R,3.834,64.530,FS,no
spare_g10,flop_b,SDFHx1_ASAP7_75t_R,4.374,63.990,FS,no
spare_g10,hold,HB1xp67_ASAP7_75t_R,3.888,64.260,N,no
spare_g10,inv_a,INVx1_ASAP7_75t_R,2.484,63.990,FS,no
spare_g10,inv_b,INVx1_ASAP7_75t_R,2.484,64.260,N,no
spare_g10,inv_c,INVx1_ASAP7_75t_R,2.484,64.530,FS,no
spare_g10,nand2,NAND2x1_ASAP7_75t_R,2.646,64.260,N,no
spare_g10,nor2,NOR2x1_ASAP7_75t_R,2.646,64.530,FS,no
spare_g10,nor3,NOR3x1_ASAP7_75t_R,3.294,64.260,N,no
spare_g10,tie_high,TIEHIx1_ASAP7_75t_R,5.724,63.990,FS,no
spare_g10,tie_low_a,TIELOx1_ASAP7_75t_R,4.104,64.260,N,no
spare_g10,tie_low_b,TIELOx1_ASAP7_75t_R,5.184,64.530,FS,no
spare_g10,xor2,XOR2x2_ASAP7_75t_R,3.348,63.990,FS,no
spare_g11,and2,AND2x2_ASAP7_75t_R,21.006,56.430,FS,no
spare_g11,and4,AND4x1_ASAP7_75t_R,22.086,57.240,N,no
spare_g11,and5,AND5x1_ASAP7_75t_R,22.680,55.890,FS,no
spare_g11,ao21,AO21x1_ASAP7_75t_R,21.546,56.970,FS,no
spare_g11,ao22,AO22x1_ASAP7_75t_R,21.006,57.510,FS,no
spare_g11,buf,BUFx4_ASAP7_75t_R,21.006,56.160,N,no
spare_g11,flop_a,SDFHx1_ASAP7_75t_R,22.464,56.970,FS,no
spare_g11,flop_b,SDFHx1_ASAP7_75t_R,23.058,56.700,N,no
spare_g11,hold,HB1xp67_ASAP7_75t_R,22.464,57.240,N,no
spare_g11,inv_a,INVx1_ASAP7_75t_R,21.006,56.970,FS,no
spare_g11,inv_b,INVx1_ASAP7_75t_R,20.736,57.240,N,no
spare_g11,inv_c,INVx1_ASAP7_75t_R,20.574,57.240,N,no
spare_g11,nand2,NAND2x1_ASAP7_75t_R,20.682,56.160,N,no
spare_g11,nor2,NOR2x1_ASAP7_75t_R,20.250,57.240,N,no
spare_g11,nor3,NOR3x1_ASAP7_75t_R,21.870,56.970,FS,no
spare_g11,tie_high,TIEHIx1_ASAP7_75t_R,24.084,56.160,N,no
spare_g11,tie_low_a,TIELOx1_ASAP7_75t_R,22.896,56.700,N,no
spare_g11,tie_low_b,TIELOx1_ASAP7_75t_R,23.652,57.780,N,no
spare_g11,xor2,XOR2x2_ASAP7_75t_R,21.330,56.430,FS,no
spare_g12,and2,AND2x2_ASAP7_75t_R,23.706,56.160,N,no
spare_g12,and4,AND4x1_ASAP7_75t_R,24.138,57.240,N,no
spare_g12,and5,AND5x1_ASAP7_75t_R,24.570,56.430,FS,no
spare_g12,ao21,AO21x1_ASAP7_75t_R,23.652,56.430,FS,no
spare_g12,ao22,AO22x1_ASAP7_75t_R,23.652,57.240,N,no
spare_g12,buf,BUFx4_ASAP7_75t_R,23.274,56.430,FS,no
spare_g12,flop_a,SDFHx1_ASAP7_75t_R,23.868,56.970,FS,no
spare_g12,flop_b,SDFHx1_ASAP7_75t_R,24.246,56.160,N,no
spare_g12,hold,HB1xp67_ASAP7_75t_R,24.516,57.240,N,no
spare_g12,inv_a,INVx1_ASAP7_75t_R,23.112,55.890,FS,no
spare_g12,inv_b,INVx1_ASAP7_75t_R,23.274,55.890,FS,no
spare_g12,inv_c,INVx1_ASAP7_75t_R,23.004,58.050,FS,no
spare_g12,nand2,NAND2x1_ASAP7_75t_R,23.382,56.160,N,no
spare_g12,nor2,NOR2x1_ASAP7_75t_R,23.328,57.240,N,no
spare_g12,nor3,NOR3x1_ASAP7_75t_R,24.408,56.700,N,no
spare_g12,tie_high,TIEHIx1_ASAP7_75t_R,26.352,56.700,N,no
spare_g12,tie_low_a,TIELOx1_ASAP7_75t_R,24.732,57.240,N,no
spare_g12,tie_low_b,TIELOx1_ASAP7_75t_R,25.974,56.430,FS,no
spare_g12,xor2,XOR2x2_ASAP7_75t_R,23.976,56.430,FS,no
spare_g13,and2,AND2x2_ASAP7_75t_R,46.224,63.180,N,no
spare_g13,and4,AND4x1_ASAP7_75t_R,46.980,64.530,FS,no
spare_g13,and5,AND5x1_ASAP7_75t_R,47.142,63.450,FS,no
spare_g13,ao21,AO21x1_ASAP7_75t_R,45.198,65.070,FS,no
spare_g13,ao22,AO22x1_ASAP7_75t_R,46.602,63.990,FS,no
spare_g13,buf,BUFx4_ASAP7_75t_R,45.846,63.180,N,no
spare_g13,flop_a,SDFHx1_ASAP7_75t_R,46.008,65.070,FS,no
spare_g13,flop_b,SDFHx1_ASAP7_75t_R,46.818,65.340,N,no
spare_g13,hold,HB1xp67_ASAP7_75t_R,47.358,64.530,FS,no
spare_g13,inv_a,INVx1_ASAP7_75t_R,45.090,63.720,N,no
spare_g13,inv_b,INVx1_ASAP7_75t_R,45.522,65.070,FS,no
spare_g13,inv_c,INVx1_ASAP7_75t_R,45.684,65.340,N,no
spare_g13,nand2,NAND2x1_ASAP7_75t_R,45.468,64.530,FS,no
spare_g13,nor2,NOR2x1_ASAP7_75t_R,45.684,65.070,FS,no
spare_g13,nor3,NOR3x1_ASAP7_75t_R,46.764,64.260,N,no
spare_g13,tie_high,TIEHIx1_ASAP7_75t_R,48.924,63.990,FS,no
spare_g13,tie_low_a,TIELOx1_ASAP7_75t_R,47.574,64.530,FS,no
spare_g13,tie_low_b,TIELOx1_ASAP7_75t_R,48.438,64.800,N,no
spare_g13,xor2,XOR2x2_ASAP7_75t_R,46.170,64.260,N,no
spare_g14,and2,AND2x2_ASAP7_75t_R,49.464,59.130,FS,no
spare_g14,and4,AND4x1_ASAP7_75t_R,49.896,59.130,FS,no
spare_g14,and5,AND5x1_ASAP7_75t_R,50.382,59.130,FS,no
spare_g14,ao21,AO21x1_ASAP7_75t_R,49.572,59.670,FS,no
spare_g14,ao22,AO22x1_ASAP7_75t_R,49.680,60.480,N,no
spare_g14,buf,BUFx4_ASAP7_75t_R,49.086,59.130,FS,no
spare_g14,flop_a,SDFHx1_ASAP7_75t_R,50.706,59.670,FS,no
spare_g14,flop_b,SDFHx1_ASAP7_75t_R,47.628,59.670,FS,no
spare_g14,hold,HB1xp67_ASAP7_75t_R,50.490,59.670,FS,no
spare_g14,inv_a,INVx1_ASAP7_75t_R,48.924,58.860,N,no
spare_g14,inv_b,INVx1_ASAP7_75t_R,48.654,60.480,N,no
spare_g14,inv_c,INVx1_ASAP7_75t_R,48.492,60.480,N,no
spare_g14,nand2,NAND2x1_ASAP7_75t_R,48.978,60.750,FS,no
spare_g14,nor2,NOR2x1_ASAP7_75t_R,48.168,60.480,N,no
spare_g14,nor3,NOR3x1_ASAP7_75t_R,49.896,59.670,FS,no
spare_g14,tie_high,TIEHIx1_ASAP7_75t_R,52.164,59.670,FS,no
spare_g14,tie_low_a,TIELOx1_ASAP7_75t_R,50.814,59.130,FS,no
spare_g14,tie_low_b,TIELOx1_ASAP7_75t_R,51.624,60.210,FS,no
spare_g14,xor2,XOR2x2_ASAP7_75t_R,48.978,59.670,FS,no
spare_g15,and2,AND2x2_ASAP7_75t_R,63.288,62.910,FS,no
spare_g15,and4,AND4x1_ASAP7_75t_R,64.044,63.720,N,no
spare_g15,and5,AND5x1_ASAP7_75t_R,64.422,62.370,FS,no
spare_g15,ao21,AO21x1_ASAP7_75t_R,63.882,62.640,N,no
spare_g15,ao22,AO22x1_ASAP7_75t_R,63.234,63.720,N,no
spare_g15,buf,BUFx4_ASAP7_75t_R,62.424,62.910,FS,no
spare_g15,flop_a,SDFHx1_ASAP7_75t_R,64.908,62.640,N,no
spare_g15,flop_b,SDFHx1_ASAP7_75t_R,64.800,62.910,FS,no
spare_g15,hold,HB1xp67_ASAP7_75t_R,64.530,62.910,FS,no
spare_g15,inv_a,INVx1_ASAP7_75t_R,63.126,63.180,N,no
spare_g15,inv_b,INVx1_ASAP7_75t_R,62.802,62.910,FS,no
spare_g15,inv_c,INVx1_ASAP7_75t_R,62.748,63.720,N,no
spare_g15,nand2,NAND2x1_ASAP7_75t_R,62.964,62.910,FS,no
spare_g15,nor2,NOR2x1_ASAP7_75t_R,62.424,63.720,N,no
spare_g15,nor3,NOR3x1_ASAP7_75t_R,64.314,63.180,N,no
spare_g15,tie_high,TIEHIx1_ASAP7_75t_R,66.258,62.640,N,no
spare_g15,tie_low_a,TIELOx1_ASAP7_75t_R,64.422,62.640,N,no
spare_g15,tie_low_b,TIELOx1_ASAP7_75t_R,66.312,63.180,N,no
spare_g15,xor2,XOR2x2_ASAP7_75t_R,63.936,62.910,FS,no
spare_g16,and2,AND2x2_ASAP7_75t_R,64.584,62.640,N,no
spare_g16,and4,AND4x1_ASAP7_75t_R,64.530,64.800,N,no
spare_g16,and5,AND5x1_ASAP7_75t_R,65.232,63.450,FS,no
spare_g16,ao21,AO21x1_ASAP7_75t_R,65.556,65.070,FS,no
spare_g16,ao22,AO22x1_ASAP7_75t_R,64.584,64.530,FS,no
spare_g16,buf,BUFx4_ASAP7_75t_R,64.584,63.450,FS,no
spare_g16,flop_a,SDFHx1_ASAP7_75t_R,64.908,64.800,N,no
spare_g16,flop_b,SDFHx1_ASAP7_75t_R,65.664,63.450,FS,no
spare_g16,hold,HB1xp67_ASAP7_75t_R,66.150,63.990,FS,no
spare_g16,inv_a,INVx1_ASAP7_75t_R,63.882,63.720,N,no
spare_g16,inv_b,INVx1_ASAP7_75t_R,63.396,63.990,FS,no
spare_g16,inv_c,INVx1_ASAP7_75t_R,62.964,64.800,N,no
spare_g16,nand2,NAND2x1_ASAP7_75t_R,64.152,65.610,FS,no
spare_g16,nor2,NOR2x1_ASAP7_75t_R,63.828,65.610,FS,no
spare_g16,nor3,NOR3x1_ASAP7_75t_R,65.070,64.530,FS,no
spare_g16,tie_high,TIEHIx1_ASAP7_75t_R,67.284,63.990,FS,no
spare_g16,tie_low_a,TIELOx1_ASAP7_75t_R,65.664,64.530,FS,no
spare_g16,tie_low_b,TIELOx1_ASAP7_75t_R,66.744,64.530,FS,no
spare_g16,xor2,XOR2x2_ASAP7_75t_R,65.070,63.990,FS,no
spare_g17,and2,AND2x2_ASAP7_75t_R,68.904,59.130,FS,no
spare_g17,and4,AND4x1_ASAP7_75t_R,69.228,60.210,FS,no
spare_g17,and5,AND5x1_ASAP7_75t_R,70.308,59.670,FS,no
spare_g17,ao21,AO21x1_ASAP7_75t_R,68.688,60.750,FS,no
spare_g17,ao22,AO22x1_ASAP7_75t_R,69.012,60.750,FS,no
spare_g17,buf,BUFx4_ASAP7_75t_R,68.526,59.130,FS,no
spare_g17,flop_a,SDFHx1_ASAP7_75t_R,69.336,61.020,N,no
spare_g17,flop_b,SDFHx1_ASAP7_75t_R,70.686,61.020,N,no
spare_g17,hold,HB1xp67_ASAP7_75t_R,69.984,60.480,N,no
spare_g17,inv_a,INVx1_ASAP7_75t_R,68.364,59.670,FS,no
spare_g17,inv_b,INVx1_ASAP7_75t_R,68.364,60.480,N,no
spare_g17,inv_c,INVx1_ASAP7_75t_R,67.716,59.940,N,no
spare_g17,nand2,NAND2x1_ASAP7_75t_R,68.310,60.210,FS,no
spare_g17,nor2,NOR2x1_ASAP7_75t_R,68.526,61.020,N,no
spare_g17,nor3,NOR3x1_ASAP7_75t_R,68.634,60.210,FS,no
spare_g17,tie_high,TIEHIx1_ASAP7_75t_R,71.388,59.130,FS,no
spare_g17,tie_low_a,TIELOx1_ASAP7_75t_R,70.146,59.670,FS,no
spare_g17,tie_low_b,TIELOx1_ASAP7_75t_R,71.064,60.210,FS,no
spare_g17,xor2,XOR2x2_ASAP7_75t_R,67.716,60.210,FS,no
spare_g18,and2,AND2x2_ASAP7_75t_R,77.544,55.350,FS,no
spare_g18,and4,AND4x1_ASAP7_75t_R,77.976,55.890,FS,no
spare_g18,and5,AND5x1_ASAP7_75t_R,78.462,55.350,FS,no
spare_g18,ao21,AO21x1_ASAP7_75t_R,77.436,55.620,N,no
spare_g18,ao22,AO22x1_ASAP7_75t_R,77.490,55.890,FS,no
spare_g18,buf,BUFx4_ASAP7_75t_R,77.166,55.080,N,no
spare_g18,flop_a,SDFHx1_ASAP7_75t_R,78.786,55.620,N,no
spare_g18,flop_b,SDFHx1_ASAP7_75t_R,78.894,55.350,FS,no
spare_g18,hold,HB1xp67_ASAP7_75t_R,78.408,55.890,FS,no
spare_g18,inv_a,INVx1_ASAP7_75t_R,76.842,55.620,N,no
spare_g18,inv_b,INVx1_ASAP7_75t_R,77.004,55.890,FS,no
spare_g18,inv_c,INVx1_ASAP7_75t_R,76.842,55.890,FS,no
spare_g18,nand2,NAND2x1_ASAP7_75t_R,77.112,55.620,N,no
spare_g18,nor2,NOR2x1_ASAP7_75t_R,77.166,55.890,FS,no
spare_g18,nor3,NOR3x1_ASAP7_75t_R,77.760,55.620,N,no
spare_g18,tie_high,TIEHIx1_ASAP7_75t_R,80.244,55.350,FS,no
spare_g18,tie_low_a,TIELOx1_ASAP7_75t_R,78.624,55.620,N,no
spare_g18,tie_low_b,TIELOx1_ASAP7_75t_R,79.704,55.890,FS,no
spare_g18,xor2,XOR2x2_ASAP7_75t_R,77.868,55.350,FS,no
spare_g19,and2,AND2x2_ASAP7_75t_R,90.504,56.160,N,no
spare_g19,and4,AND4x1_ASAP7_75t_R,90.936,57.240,N,no
spare_g19,and5,AND5x1_ASAP7_75t_R,91.422,56.160,N,no
spare_g19,ao21,AO21x1_ASAP7_75t_R,90.450,56.700,N,no
spare_g19,ao22,AO22x1_ASAP7_75t_R,90.288,56.970,FS,no
spare_g19,buf,BUFx4_ASAP7_75t_R,90.126,56.430,FS,no
spare_g19,flop_a,SDFHx1_ASAP7_75t_R,90.882,56.700,N,no
spare_g19,flop_b,SDFHx1_ASAP7_75t_R,91.530,56.970,FS,no
spare_g19,hold,HB1xp67_ASAP7_75t_R,91.368,57.240,N,no
spare_g19,inv_a,INVx1_ASAP7_75t_R,89.964,56.430,FS,no
spare_g19,inv_b,INVx1_ASAP7_75t_R,89.964,56.700,N,no
spare_g19,inv_c,INVx1_ASAP7_75t_R,89.802,56.970,FS,no
spare_g19,nand2,NAND2x1_ASAP7_75t_R,90.126,56.700,N,no
spare_g19,nor2,NOR2x1_ASAP7_75t_R,89.964,56.970,FS,no
spare_g19,nor3,NOR3x1_ASAP7_75t_R,90.774,56.970,FS,no
spare_g19,tie_high,TIEHIx1_ASAP7_75t_R,93.528,56.700,N,no
spare_g19,tie_low_a,TIELOx1_ASAP7_75t_R,91.368,56.970,FS,no
spare_g19,tie_low_b,TIELOx1_ASAP7_75t_R,92.718,56.430,FS,no
spare_g19,xor2,XOR2x2_ASAP7_75t_R,90.774,56.430,FS,no
spare_g20,and2,AND2x2_ASAP7_75t_R,104.598,56.160,N,no
spare_g20,and4,AND4x1_ASAP7_75t_R,106.056,55.620,N,no
spare_g20,and5,AND5x1_ASAP7_75t_R,106.758,56.430,FS,no
spare_g20,ao21,AO21x1_ASAP7_75t_R,105.570,55.620,N,no
spare_g20,ao22,AO22x1_ASAP7_75t_R,104.868,56.430,FS,no
spare_g20,buf,BUFx4_ASAP7_75t_R,104.220,56.160,N,no
spare_g20,flop_a,SDFHx1_ASAP7_75t_R,105.948,55.350,FS,no
spare_g20,flop_b,SDFHx1_ASAP7_75t_R,105.624,55.890,FS,no
spare_g20,hold,HB1xp67_ASAP7_75t_R,106.326,57.240,N,no
spare_g20,inv_a,INVx1_ASAP7_75t_R,104.868,55.890,FS,no
spare_g20,inv_b,INVx1_ASAP7_75t_R,104.922,56.160,N,no
spare_g20,inv_c,INVx1_ASAP7_75t_R,105.408,55.890,FS,no
spare_g20,nand2,NAND2x1_ASAP7_75t_R,105.084,56.160,N,no
spare_g20,nor2,NOR2x1_ASAP7_75t_R,106.056,57.780,N,no
spare_g20,nor3,NOR3x1_ASAP7_75t_R,106.866,56.160,N,no
spare_g20,tie_high,TIEHIx1_ASAP7_75t_R,108.648,56.430,FS,no
spare_g20,tie_low_a,TIELOx1_ASAP7_75t_R,106.704,56.160,N,no
spare_g20,tie_low_b,TIELOx1_ASAP7_75t_R,107.568,57.510,FS,no
spare_g20,xor2,XOR2x2_ASAP7_75t_R,106.164,56.430,FS,no
spare_g21,and2,AND2x2_ASAP7_75t_R,165.888,58.320,N,no
spare_g21,and4,AND4x1_ASAP7_75t_R,166.644,61.020,N,no
spare_g21,and5,AND5x1_ASAP7_75t_R,166.644,58.860,N,no
spare_g21,ao21,AO21x1_ASAP7_75t_R,166.266,56.970,FS,no
spare_g21,ao22,AO22x1_ASAP7_75t_R,166.590,60.210,FS,no
spare_g21,buf,BUFx4_ASAP7_75t_R,165.510,57.510,FS,no
spare_g21,flop_a,SDFHx1_ASAP7_75t_R,163.836,56.160,N,no
spare_g21,flop_b,SDFHx1_ASAP7_75t_R,164.052,54.810,FS,no
spare_g21,hold,HB1xp67_ASAP7_75t_R,166.536,58.320,N,no
spare_g21,inv_a,INVx1_ASAP7_75t_R,166.158,57.780,N,no
spare_g21,inv_b,INVx1_ASAP7_75t_R,165.402,56.970,FS,no
spare_g21,inv_c,INVx1_ASAP7_75t_R,166.482,61.020,N,no
spare_g21,nand2,NAND2x1_ASAP7_75t_R,166.266,60.210,FS,no
spare_g21,nor2,NOR2x1_ASAP7_75t_R,166.752,61.290,FS,no
spare_g21,nor3,NOR3x1_ASAP7_75t_R,166.374,59.400,N,no
spare_g21,tie_high,TIEHIx1_ASAP7_75t_R,166.914,56.970,FS,no
spare_g21,tie_low_a,TIELOx1_ASAP7_75t_R,166.914,60.480,N,no
spare_g21,tie_low_b,TIELOx1_ASAP7_75t_R,166.752,59.130,FS,no
spare_g21,xor2,XOR2x2_ASAP7_75t_R,165.888,58.590,FS,no
spare_g22,and2,AND2x2_ASAP7_75t_R,165.888,57.510,FS,no
spare_g22,and4,AND4x1_ASAP7_75t_R,166.590,57.510,FS,no
spare_g22,and5,AND5x1_ASAP7_75t_R,166.644,57.780,N,no
spare_g22,ao21,AO21x1_ASAP7_75t_R,166.590,56.970,FS,no
spare_g22,ao22,AO22x1_ASAP7_75t_R,166.590,58.050,FS,no
spare_g22,buf,BUFx4_ASAP7_75t_R,166.536,60.480,N,no
spare_g22,flop_a,SDFHx1_ASAP7_75t_R,165.564,56.700,N,no
spare_g22,flop_b,SDFHx1_ASAP7_75t_R,165.726,57.240,N,no
spare_g22,hold,HB1xp67_ASAP7_75t_R,166.104,58.050,FS,no
spare_g22,inv_a,INVx1_ASAP7_75t_R,165.348,57.510,FS,no
spare_g22,inv_b,INVx1_ASAP7_75t_R,165.402,56.700,N,no
spare_g22,inv_c,INVx1_ASAP7_75t_R,166.320,61.020,N,no
spare_g22,nand2,NAND2x1_ASAP7_75t_R,165.834,56.970,FS,no
spare_g22,nor2,NOR2x1_ASAP7_75t_R,166.266,56.430,FS,no
spare_g22,nor3,NOR3x1_ASAP7_75t_R,166.482,58.590,FS,no
spare_g22,tie_high,TIEHIx1_ASAP7_75t_R,166.914,56.700,N,no
spare_g22,tie_low_a,TIELOx1_ASAP7_75t_R,166.914,56.160,N,no
spare_g22,tie_low_b,TIELOx1_ASAP7_75t_R,166.914,59.130,FS,no
spare_g22,xor2,XOR2x2_ASAP7_75t_R,166.050,58.860,N,no
spare_g23,and2,AND2x2_ASAP7_75t_R,9.504,65.340,N,no
spare_g23,and4,AND4x1_ASAP7_75t_R,9.558,66.960,N,no
spare_g23,and5,AND5x1_ASAP7_75t_R,10.908,66.150,FS,no
spare_g23,ao21,AO21x1_ASAP7_75t_R,9.288,67.230,FS,no
spare_g23,ao22,AO22x1_ASAP7_75t_R,9.072,66.960,N,no
spare_g23,buf,BUFx4_ASAP7_75t_R,8.424,66.420,N,no
spare_g23,flop_a,SDFHx1_ASAP7_75t_R,8.856,65.610,FS,no
spare_g23,flop_b,SDFHx1_ASAP7_75t_R,10.044,64.800,N,no
spare_g23,hold,HB1xp67_ASAP7_75t_R,10.854,65.880,N,no
spare_g23,inv_a,INVx1_ASAP7_75t_R,8.478,66.150,FS,no
spare_g23,inv_b,INVx1_ASAP7_75t_R,8.802,66.420,N,no
spare_g23,inv_c,INVx1_ASAP7_75t_R,8.802,67.230,FS,no
spare_g23,nand2,NAND2x1_ASAP7_75t_R,8.964,66.420,N,no
spare_g23,nor2,NOR2x1_ASAP7_75t_R,8.964,67.230,FS,no
spare_g23,nor3,NOR3x1_ASAP7_75t_R,9.288,66.420,N,no
spare_g23,tie_high,TIEHIx1_ASAP7_75t_R,12.204,65.070,FS,no
spare_g23,tie_low_a,TIELOx1_ASAP7_75t_R,10.206,66.420,N,no
spare_g23,tie_low_b,TIELOx1_ASAP7_75t_R,12.150,66.960,N,no
spare_g23,xor2,XOR2x2_ASAP7_75t_R,7.830,66.420,N,no
spare_g24,and2,AND2x2_ASAP7_75t_R,11.448,65.880,N,no
spare_g24,and4,AND4x1_ASAP7_75t_R,12.366,67.230,FS,no
spare_g24,and5,AND5x1_ASAP7_75t_R,13.014,65.610,FS,no
spare_g24,ao21,AO21x1_ASAP7_75t_R,12.042,67.770,FS,no
spare_g24,ao22,AO22x1_ASAP7_75t_R,11.394,67.500,N,no
spare_g24,buf,BUFx4_ASAP7_75t_R,11.070,65.880,N,no
spare_g24,flop_a,SDFHx1_ASAP7_75t_R,11.610,64.530,FS,no
spare_g24,flop_b,SDFHx1_ASAP7_75t_R,13.014,63.990,FS,no
spare_g24,hold,HB1xp67_ASAP7_75t_R,12.420,66.690,FS,no
spare_g24,inv_a,INVx1_ASAP7_75t_R,11.826,66.420,N,no
spare_g24,inv_b,INVx1_ASAP7_75t_R,10.854,66.960,N,no
spare_g24,inv_c,INVx1_ASAP7_75t_R,11.016,67.500,N,no
spare_g24,nand2,NAND2x1_ASAP7_75t_R,10.206,65.610,FS,no
spare_g24,nor2,NOR2x1_ASAP7_75t_R,11.988,68.040,N,no
spare_g24,nor3,NOR3x1_ASAP7_75t_R,11.772,67.230,FS,no
spare_g24,tie_high,TIEHIx1_ASAP7_75t_R,14.094,66.420,N,no
spare_g24,tie_low_a,TIELOx1_ASAP7_75t_R,13.122,66.150,FS,no
spare_g24,tie_low_b,TIELOx1_ASAP7_75t_R,13.824,66.960,N,no
spare_g24,xor2,XOR2x2_ASAP7_75t_R,11.664,65.610,FS,no
spare_g25,and2,AND2x2_ASAP7_75t_R,20.250,68.310,FS,no
spare_g25,and4,AND4x1_ASAP7_75t_R,21.816,69.390,FS,no
spare_g25,and5,AND5x1_ASAP7_75t_R,22.734,68.850,FS,no
spare_g25,ao21,AO21x1_ASAP7_75t_R,20.736,68.040,N,no
spare_g25,ao22,AO22x1_ASAP7_75t_R,21.330,69.390,FS,no
spare_g25,buf,BUFx4_ASAP7_75t_R,20.358,68.040,N,no
spare_g25,flop_a,SDFHx1_ASAP7_75t_R,21.384,67.500,N,no
spare_g25,flop_b,SDFHx1_ASAP7_75t_R,22.518,68.310,FS,no
spare_g25,hold,HB1xp67_ASAP7_75t_R,22.248,68.310,FS,no
spare_g25,inv_a,INVx1_ASAP7_75t_R,21.060,68.580,N,no
spare_g25,inv_b,INVx1_ASAP7_75t_R,20.250,68.850,FS,no
spare_g25,inv_c,INVx1_ASAP7_75t_R,21.114,69.390,FS,no
spare_g25,nand2,NAND2x1_ASAP7_75t_R,20.574,68.310,FS,no
spare_g25,nor2,NOR2x1_ASAP7_75t_R,20.358,69.120,N,no
spare_g25,nor3,NOR3x1_ASAP7_75t_R,22.140,68.850,FS,no
spare_g25,tie_high,TIEHIx1_ASAP7_75t_R,24.084,68.310,FS,no
spare_g25,tie_low_a,TIELOx1_ASAP7_75t_R,22.464,69.120,N,no
spare_g25,tie_low_b,TIELOx1_ASAP7_75t_R,23.652,68.580,N,no
spare_g25,xor2,XOR2x2_ASAP7_75t_R,21.276,68.580,N,no
spare_g26,and2,AND2x2_ASAP7_75t_R,27.918,69.120,N,no
spare_g26,and4,AND4x1_ASAP7_75t_R,29.214,70.740,N,no
spare_g26,and5,AND5x1_ASAP7_75t_R,30.726,69.660,N,no
spare_g26,ao21,AO21x1_ASAP7_75t_R,28.890,68.310,FS,no
spare_g26,ao22,AO22x1_ASAP7_75t_R,28.620,69.930,FS,no
spare_g26,buf,BUFx4_ASAP7_75t_R,28.566,69.660,N,no
spare_g26,flop_a,SDFHx1_ASAP7_75t_R,30.024,68.580,N,no
spare_g26,flop_b,SDFHx1_ASAP7_75t_R,31.158,69.660,N,no
spare_g26,hold,HB1xp67_ASAP7_75t_R,30.510,69.660,N,no
spare_g26,inv_a,INVx1_ASAP7_75t_R,28.404,69.930,FS,no
spare_g26,inv_b,INVx1_ASAP7_75t_R,28.242,69.120,N,no
spare_g26,inv_c,INVx1_ASAP7_75t_R,28.458,70.470,FS,no
spare_g26,nand2,NAND2x1_ASAP7_75t_R,28.404,69.120,N,no
spare_g26,nor2,NOR2x1_ASAP7_75t_R,29.106,71.010,FS,no
spare_g26,nor3,NOR3x1_ASAP7_75t_R,29.214,70.200,N,no
spare_g26,tie_high,TIEHIx1_ASAP7_75t_R,31.644,69.390,FS,no
spare_g26,tie_low_a,TIELOx1_ASAP7_75t_R,29.646,69.390,FS,no
spare_g26,tie_low_b,TIELOx1_ASAP7_75t_R,30.942,69.930,FS,no
spare_g26,xor2,XOR2x2_ASAP7_75t_R,29.808,70.200,N,no
spare_g27,and2,AND2x2_ASAP7_75t_R,34.236,67.500,N,no
spare_g27,and4,AND4x1_ASAP7_75t_R,35.640,67.500,N,no
spare_g27,and5,AND5x1_ASAP7_75t_R,35.370,67.230,FS,no
spare_g27,ao21,AO21x1_ASAP7_75t_R,34.290,68.310,FS,no
spare_g27,ao22,AO22x1_ASAP7_75t_R,33.750,67.500,N,no
spare_g27,buf,BUFx4_ASAP7_75t_R,32.832,66.960,N,no
spare_g27,flop_a,SDFHx1_ASAP7_75t_R,36.018,67.500,N,no
spare_g27,flop_b,SDFHx1_ASAP7_75t_R,35.802,67.230,FS,no
spare_g27,hold,HB1xp67_ASAP7_75t_R,35.370,68.040,N,no
spare_g27,inv_a,INVx1_ASAP7_75t_R,34.020,67.770,FS,no
spare_g27,inv_b,INVx1_ASAP7_75t_R,33.588,67.500,N,no
spare_g27,inv_c,INVx1_ASAP7_75t_R,33.480,68.040,N,no
spare_g27,nand2,NAND2x1_ASAP7_75t_R,33.210,66.960,N,no
spare_g27,nor2,NOR2x1_ASAP7_75t_R,33.534,66.960,N,no
spare_g27,nor3,NOR3x1_ASAP7_75t_R,32.994,67.500,N,no
spare_g27,tie_high,TIEHIx1_ASAP7_75t_R,37.152,67.230,FS,no
spare_g27,tie_low_a,TIELOx1_ASAP7_75t_R,35.478,67.500,N,no
spare_g27,tie_low_b,TIELOx1_ASAP7_75t_R,36.612,67.770,FS,no
spare_g27,xor2,XOR2x2_ASAP7_75t_R,32.400,67.500,N,no
spare_g28,and2,AND2x2_ASAP7_75t_R,46.602,71.820,N,no
spare_g28,and4,AND4x1_ASAP7_75t_R,46.332,73.980,N,no
spare_g28,and5,AND5x1_ASAP7_75t_R,47.088,72.630,FS,no
spare_g28,ao21,AO21x1_ASAP7_75t_R,45.738,73.440,N,no
spare_g28,ao22,AO22x1_ASAP7_75t_R,46.494,73.440,N,no
spare_g28,buf,BUFx4_ASAP7_75t_R,45.522,72.360,N,no
spare_g28,flop_a,SDFHx1_ASAP7_75t_R,48.546,73.440,N,no
spare_g28,flop_b,SDFHx1_ASAP7_75t_R,47.304,71.550,FS,no
spare_g28,hold,HB1xp67_ASAP7_75t_R,47.250,73.710,FS,no
spare_g28,inv_a,INVx1_ASAP7_75t_R,45.360,72.360,N,no
spare_g28,inv_b,INVx1_ASAP7_75t_R,45.198,72.630,FS,no
spare_g28,inv_c,INVx1_ASAP7_75t_R,45.576,73.440,N,no
spare_g28,nand2,NAND2x1_ASAP7_75t_R,44.928,73.440,N,no
spare_g28,nor2,NOR2x1_ASAP7_75t_R,45.252,73.440,N,no
spare_g28,nor3,NOR3x1_ASAP7_75t_R,45.684,73.170,FS,no
spare_g28,tie_high,TIEHIx1_ASAP7_75t_R,48.924,72.630,FS,no
spare_g28,tie_low_a,TIELOx1_ASAP7_75t_R,47.520,72.900,N,no
spare_g28,tie_low_b,TIELOx1_ASAP7_75t_R,48.384,73.170,FS,no
spare_g28,xor2,XOR2x2_ASAP7_75t_R,46.926,72.900,N,no
spare_g29,and2,AND2x2_ASAP7_75t_R,6.912,78.840,N,no
spare_g29,and4,AND4x1_ASAP7_75t_R,7.992,79.650,FS,no
spare_g29,and5,AND5x1_ASAP7_75t_R,7.560,78.570,FS,no
spare_g29,ao21,AO21x1_ASAP7_75t_R,6.750,79.920,N,no
spare_g29,ao22,AO22x1_ASAP7_75t_R,6.102,79.650,FS,no
spare_g29,buf,BUFx4_ASAP7_75t_R,6.534,78.840,N,no
spare_g29,flop_a,SDFHx1_ASAP7_75t_R,9.396,80.730,FS,no
spare_g29,flop_b,SDFHx1_ASAP7_75t_R,9.612,79.110,FS,no
spare_g29,hold,HB1xp67_ASAP7_75t_R,8.532,78.840,N,no
spare_g29,inv_a,INVx1_ASAP7_75t_R,7.398,78.840,N,no
spare_g29,inv_b,INVx1_ASAP7_75t_R,6.588,79.920,N,no
spare_g29,inv_c,INVx1_ASAP7_75t_R,6.426,79.920,N,no
spare_g29,nand2,NAND2x1_ASAP7_75t_R,6.912,79.650,FS,no
spare_g29,nor2,NOR2x1_ASAP7_75t_R,6.588,79.650,FS,no
spare_g29,nor3,NOR3x1_ASAP7_75t_R,7.074,80.190,FS,no
spare_g29,tie_high,TIEHIx1_ASAP7_75t_R,10.314,79.380,N,no
spare_g29,tie_low_a,TIELOx1_ASAP7_75t_R,8.586,79.920,N,no
spare_g29,tie_low_b,TIELOx1_ASAP7_75t_R,9.450,79.650,FS,no
spare_g29,xor2,XOR2x2_ASAP7_75t_R,5.940,78.840,N,no
spare_g30,and2,AND2x2_ASAP7_75t_R,10.206,79.920,N,no
spare_g30,and4,AND4x1_ASAP7_75t_R,10.908,81.540,N,no
spare_g30,and5,AND5x1_ASAP7_75t_R,10.746,79.380,N,no
spare_g30,ao21,AO21x1_ASAP7_75t_R,10.530,81.270,FS,no
spare_g30,ao22,AO22x1_ASAP7_75t_R,11.070,81.000,N,no
spare_g30,buf,BUFx4_ASAP7_75t_R,9.990,80.190,FS,no
spare_g30,flop_a,SDFHx1_ASAP7_75t_R,9.666,84.510,FS,no
spare_g30,flop_b,SDFHx1_ASAP7_75t_R,13.824,80.460,N,no
spare_g30,hold,HB1xp67_ASAP7_75t_R,11.178,79.380,N,no
spare_g30,inv_a,INVx1_ASAP7_75t_R,9.936,80.460,N,no
spare_g30,inv_b,INVx1_ASAP7_75t_R,9.234,81.000,N,no
spare_g30,inv_c,INVx1_ASAP7_75t_R,10.044,81.540,N,no
spare_g30,nand2,NAND2x1_ASAP7_75t_R,9.396,80.460,N,no
spare_g30,nor2,NOR2x1_ASAP7_75t_R,10.206,81.540,N,no
spare_g30,nor3,NOR3x1_ASAP7_75t_R,9.936,81.270,FS,no
spare_g30,tie_high,TIEHIx1_ASAP7_75t_R,13.284,80.190,FS,no
spare_g30,tie_low_a,TIELOx1_ASAP7_75t_R,12.312,79.650,FS,no
spare_g30,tie_low_b,TIELOx1_ASAP7_75t_R,13.068,80.460,N,no
spare_g30,xor2,XOR2x2_ASAP7_75t_R,10.368,80.190,FS,no
spare_g31,and2,AND2x2_ASAP7_75t_R,22.788,74.520,N,no
spare_g31,and4,AND4x1_ASAP7_75t_R,23.598,75.870,FS,no
spare_g31,and5,AND5x1_ASAP7_75t_R,23.922,75.600,N,no
spare_g31,ao21,AO21x1_ASAP7_75t_R,22.518,73.980,N,no
spare_g31,ao22,AO22x1_ASAP7_75t_R,22.572,74.250,FS,no
spare_g31,buf,BUFx4_ASAP7_75t_R,21.708,75.060,N,no
spare_g31,flop_a,SDFHx1_ASAP7_75t_R,23.436,76.140,N,no
spare_g31,flop_b,SDFHx1_ASAP7_75t_R,23.328,74.520,N,no
spare_g31,hold,HB1xp67_ASAP7_75t_R,23.652,75.060,N,no
spare_g31,inv_a,INVx1_ASAP7_75t_R,21.978,74.790,FS,no
spare_g31,inv_b,INVx1_ASAP7_75t_R,21.924,74.520,N,no
spare_g31,inv_c,INVx1_ASAP7_75t_R,21.276,75.330,FS,no
spare_g31,nand2,NAND2x1_ASAP7_75t_R,21.816,75.330,FS,no
spare_g31,nor2,NOR2x1_ASAP7_75t_R,21.492,75.870,FS,no
spare_g31,nor3,NOR3x1_ASAP7_75t_R,23.868,75.330,FS,no
spare_g31,tie_high,TIEHIx1_ASAP7_75t_R,25.218,74.790,FS,no
spare_g31,tie_low_a,TIELOx1_ASAP7_75t_R,23.544,75.330,FS,no
spare_g31,tie_low_b,TIELOx1_ASAP7_75t_R,24.894,75.330,FS,no
spare_g31,xor2,XOR2x2_ASAP7_75t_R,22.086,75.060,N,no
spare_g32,and2,AND2x2_ASAP7_75t_R,25.488,81.270,FS,no
spare_g32,and4,AND4x1_ASAP7_75t_R,27.216,82.620,N,no
spare_g32,and5,AND5x1_ASAP7_75t_R,26.676,83.160,N,no
spare_g32,ao21,AO21x1_ASAP7_75t_R,24.786,83.700,N,no
spare_g32,ao22,AO22x1_ASAP7_75t_R,24.732,82.620,N,no
spare_g32,buf,BUFx4_ASAP7_75t_R,25.110,81.270,FS,no
spare_g32,flop_a,SDFHx1_ASAP7_75t_R,25.164,82.890,FS,no
spare_g32,flop_b,SDFHx1_ASAP7_75t_R,27.594,82.620,N,no
spare_g32,hold,HB1xp67_ASAP7_75t_R,26.514,82.890,FS,no
spare_g32,inv_a,INVx1_ASAP7_75t_R,24.948,81.810,FS,no
spare_g32,inv_b,INVx1_ASAP7_75t_R,25.812,82.620,N,no
spare_g32,inv_c,INVx1_ASAP7_75t_R,24.678,83.430,FS,no
spare_g32,nand2,NAND2x1_ASAP7_75t_R,24.408,83.160,N,no
spare_g32,nor2,NOR2x1_ASAP7_75t_R,25.110,83.700,N,no
spare_g32,nor3,NOR3x1_ASAP7_75t_R,24.138,82.620,N,no
spare_g32,tie_high,TIEHIx1_ASAP7_75t_R,27.918,82.080,N,no
spare_g32,tie_low_a,TIELOx1_ASAP7_75t_R,27.486,82.350,FS,no
spare_g32,tie_low_b,TIELOx1_ASAP7_75t_R,27.864,83.430,FS,no
spare_g32,xor2,XOR2x2_ASAP7_75t_R,26.082,83.160,N,no
spare_g33,and2,AND2x2_ASAP7_75t_R,39.744,77.490,FS,no
spare_g33,and4,AND4x1_ASAP7_75t_R,40.176,77.760,N,no
spare_g33,and5,AND5x1_ASAP7_75t_R,40.392,78.300,N,no
spare_g33,ao21,AO21x1_ASAP7_75t_R,39.798,78.570,FS,no
spare_g33,ao22,AO22x1_ASAP7_75t_R,39.474,78.300,N,no
spare_g33,buf,BUFx4_ASAP7_75t_R,39.312,78.030,FS,no
spare_g33,flop_a,SDFHx1_ASAP7_75t_R,40.338,77.220,N,no
spare_g33,flop_b,SDFHx1_ASAP7_75t_R,41.094,77.490,FS,no
spare_g33,hold,HB1xp67_ASAP7_75t_R,41.094,78.300,N,no
spare_g33,inv_a,INVx1_ASAP7_75t_R,39.150,78.030,FS,no
spare_g33,inv_b,INVx1_ASAP7_75t_R,38.988,78.030,FS,no
spare_g33,inv_c,INVx1_ASAP7_75t_R,38.988,78.300,N,no
spare_g33,nand2,NAND2x1_ASAP7_75t_R,39.150,78.300,N,no
spare_g33,nor2,NOR2x1_ASAP7_75t_R,39.204,79.110,FS,no
spare_g33,nor3,NOR3x1_ASAP7_75t_R,38.394,78.300,N,no
spare_g33,tie_high,TIEHIx1_ASAP7_75t_R,42.336,78.030,FS,no
spare_g33,tie_low_a,TIELOx1_ASAP7_75t_R,41.310,78.300,N,no
spare_g33,tie_low_b,TIELOx1_ASAP7_75t_R,41.904,78.570,FS,no
spare_g33,xor2,XOR2x2_ASAP7_75t_R,39.582,77.760,N,no
spare_g34,and2,AND2x2_ASAP7_75t_R,99.144,82.080,N,no
spare_g34,and4,AND4x1_ASAP7_75t_R,99.846,83.160,N,no
spare_g34,and5,AND5x1_ASAP7_75t_R,100.602,82.620,N,no
spare_g34,ao21,AO21x1_ASAP7_75t_R,98.766,82.890,FS,no
spare_g34,ao22,AO22x1_ASAP7_75t_R,99.090,83.160,N,no
spare_g34,buf,BUFx4_ASAP7_75t_R,98.766,82.080,N,no
spare_g34,flop_a,SDFHx1_ASAP7_75t_R,99.900,83.430,FS,no
spare_g34,flop_b,SDFHx1_ASAP7_75t_R,99.522,82.350,FS,no
spare_g34,hold,HB1xp67_ASAP7_75t_R,100.224,83.160,N,no
spare_g34,inv_a,INVx1_ASAP7_75t_R,98.388,82.350,FS,no
spare_g34,inv_b,INVx1_ASAP7_75t_R,98.280,82.890,FS,no
spare_g34,inv_c,INVx1_ASAP7_75t_R,98.604,83.160,N,no
spare_g34,nand2,NAND2x1_ASAP7_75t_R,98.442,82.890,FS,no
spare_g34,nor2,NOR2x1_ASAP7_75t_R,98.766,83.160,N,no
spare_g34,nor3,NOR3x1_ASAP7_75t_R,99.090,82.890,FS,no
spare_g34,tie_high,TIEHIx1_ASAP7_75t_R,101.844,81.540,N,no
spare_g34,tie_low_a,TIELOx1_ASAP7_75t_R,100.440,82.620,N,no
spare_g34,tie_low_b,TIELOx1_ASAP7_75t_R,101.088,82.620,N,no
spare_g34,xor2,XOR2x2_ASAP7_75t_R,98.928,82.350,FS,no
spare_g35,and2,AND2x2_ASAP7_75t_R,123.282,81.810,FS,no
spare_g35,and4,AND4x1_ASAP7_75t_R,123.066,83.160,N,no
spare_g35,and5,AND5x1_ASAP7_75t_R,123.822,82.080,N,no
spare_g35,ao21,AO21x1_ASAP7_75t_R,122.742,83.160,N,no
spare_g35,ao22,AO22x1_ASAP7_75t_R,122.580,82.890,FS,no
spare_g35,buf,BUFx4_ASAP7_75t_R,122.040,82.080,N,no
spare_g35,flop_a,SDFHx1_ASAP7_75t_R,123.444,83.160,N,no
spare_g35,flop_b,SDFHx1_ASAP7_75t_R,125.226,82.620,N,no
spare_g35,hold,HB1xp67_ASAP7_75t_R,123.768,82.890,FS,no
spare_g35,inv_a,INVx1_ASAP7_75t_R,122.094,82.890,FS,no
spare_g35,inv_b,INVx1_ASAP7_75t_R,121.932,82.890,FS,no
spare_g35,inv_c,INVx1_ASAP7_75t_R,122.256,83.160,N,no
spare_g35,nand2,NAND2x1_ASAP7_75t_R,122.256,82.890,FS,no
spare_g35,nor2,NOR2x1_ASAP7_75t_R,122.418,83.160,N,no
spare_g35,nor3,NOR3x1_ASAP7_75t_R,123.066,82.890,FS,no
spare_g35,tie_high,TIEHIx1_ASAP7_75t_R,125.496,82.350,FS,no
spare_g35,tie_low_a,TIELOx1_ASAP7_75t_R,124.470,82.620,N,no
spare_g35,tie_low_b,TIELOx1_ASAP7_75t_R,125.064,82.620,N,no
spare_g35,xor2,XOR2x2_ASAP7_75t_R,123.984,82.890,FS,no
spare_g36,and2,AND2x2_ASAP7_75t_R,2.592,92.070,FS,no
spare_g36,and4,AND4x1_ASAP7_75t_R,2.592,93.150,FS,no
spare_g36,and5,AND5x1_ASAP7_75t_R,3.456,92.340,N,no
spare_g36,ao21,AO21x1_ASAP7_75t_R,2.538,92.340,N,no
spare_g36,ao22,AO22x1_ASAP7_75t_R,3.132,92.880,N,no
spare_g36,buf,BUFx4_ASAP7_75t_R,2.754,92.880,N,no
spare_g36,flop_a,SDFHx1_ASAP7_75t_R,3.186,92.610,FS,no
spare_g36,flop_b,SDFHx1_ASAP7_75t_R,3.510,92.070,FS,no
spare_g36,hold,HB1xp67_ASAP7_75t_R,2.808,92.610,FS,no
spare_g36,inv_a,INVx1_ASAP7_75t_R,2.268,91.800,N,no
spare_g36,inv_b,INVx1_ASAP7_75t_R,2.268,92.880,N,no
spare_g36,inv_c,INVx1_ASAP7_75t_R,2.268,93.420,N,no
spare_g36,nand2,NAND2x1_ASAP7_75t_R,2.430,92.880,N,no
spare_g36,nor2,NOR2x1_ASAP7_75t_R,2.268,93.150,FS,no
spare_g36,nor3,NOR3x1_ASAP7_75t_R,2.862,92.340,N,no
spare_g36,tie_high,TIEHIx1_ASAP7_75t_R,4.860,92.070,FS,no
spare_g36,tie_low_a,TIELOx1_ASAP7_75t_R,3.024,92.610,FS,no
spare_g36,tie_low_b,TIELOx1_ASAP7_75t_R,4.104,92.340,N,no
spare_g36,xor2,XOR2x2_ASAP7_75t_R,2.916,92.070,FS,no
spare_g37,and2,AND2x2_ASAP7_75t_R,20.304,89.910,FS,no
spare_g37,and4,AND4x1_ASAP7_75t_R,20.736,89.910,FS,no
spare_g37,and5,AND5x1_ASAP7_75t_R,21.168,88.560,N,no
spare_g37,ao21,AO21x1_ASAP7_75t_R,19.980,89.910,FS,no
spare_g37,ao22,AO22x1_ASAP7_75t_R,20.142,89.370,FS,no
spare_g37,buf,BUFx4_ASAP7_75t_R,18.846,89.640,N,no
spare_g37,flop_a,SDFHx1_ASAP7_75t_R,21.114,89.910,FS,no
spare_g37,flop_b,SDFHx1_ASAP7_75t_R,21.654,89.640,N,no
spare_g37,hold,HB1xp67_ASAP7_75t_R,21.060,88.830,FS,no
spare_g37,inv_a,INVx1_ASAP7_75t_R,19.872,89.640,N,no
spare_g37,inv_b,INVx1_ASAP7_75t_R,19.170,89.370,FS,no
spare_g37,inv_c,INVx1_ASAP7_75t_R,19.548,89.640,N,no
spare_g37,nand2,NAND2x1_ASAP7_75t_R,19.224,89.640,N,no
spare_g37,nor2,NOR2x1_ASAP7_75t_R,19.656,89.910,FS,no
spare_g37,nor3,NOR3x1_ASAP7_75t_R,19.062,89.910,FS,no
spare_g37,tie_high,TIEHIx1_ASAP7_75t_R,22.734,88.830,FS,no
spare_g37,tie_low_a,TIELOx1_ASAP7_75t_R,21.384,89.640,N,no
spare_g37,tie_low_b,TIELOx1_ASAP7_75t_R,22.572,89.370,FS,no
spare_g37,xor2,XOR2x2_ASAP7_75t_R,20.628,89.370,FS,no
spare_g38,and2,AND2x2_ASAP7_75t_R,22.302,87.210,FS,no
spare_g38,and4,AND4x1_ASAP7_75t_R,22.896,89.100,N,no
spare_g38,and5,AND5x1_ASAP7_75t_R,23.976,88.290,FS,no
spare_g38,ao21,AO21x1_ASAP7_75t_R,22.950,88.560,N,no
spare_g38,ao22,AO22x1_ASAP7_75t_R,22.410,89.100,N,no
spare_g38,buf,BUFx4_ASAP7_75t_R,21.492,87.750,FS,no
spare_g38,flop_a,SDFHx1_ASAP7_75t_R,23.868,89.100,N,no
spare_g38,flop_b,SDFHx1_ASAP7_75t_R,24.084,86.670,FS,no
spare_g38,hold,HB1xp67_ASAP7_75t_R,23.382,87.750,FS,no
spare_g38,inv_a,INVx1_ASAP7_75t_R,21.870,87.750,FS,no
spare_g38,inv_b,INVx1_ASAP7_75t_R,22.302,87.480,N,no
spare_g38,inv_c,INVx1_ASAP7_75t_R,22.248,89.100,N,no
spare_g38,nand2,NAND2x1_ASAP7_75t_R,21.978,87.210,FS,no
spare_g38,nor2,NOR2x1_ASAP7_75t_R,22.734,89.370,FS,no
spare_g38,nor3,NOR3x1_ASAP7_75t_R,23.274,89.100,N,no
spare_g38,tie_high,TIEHIx1_ASAP7_75t_R,25.326,88.020,N,no
spare_g38,tie_low_a,TIELOx1_ASAP7_75t_R,23.814,88.290,FS,no
spare_g38,tie_low_b,TIELOx1_ASAP7_75t_R,24.408,88.290,FS,no
spare_g38,xor2,XOR2x2_ASAP7_75t_R,23.382,87.480,N,no
spare_g39,and2,AND2x2_ASAP7_75t_R,32.562,93.420,N,no
spare_g39,and4,AND4x1_ASAP7_75t_R,33.210,93.420,N,no
spare_g39,and5,AND5x1_ASAP7_75t_R,34.560,93.150,FS,no
spare_g39,ao21,AO21x1_ASAP7_75t_R,32.886,93.420,N,no
spare_g39,ao22,AO22x1_ASAP7_75t_R,33.156,93.690,FS,no
spare_g39,buf,BUFx4_ASAP7_75t_R,32.508,93.150,FS,no
spare_g39,flop_a,SDFHx1_ASAP7_75t_R,33.534,94.230,FS,no
spare_g39,flop_b,SDFHx1_ASAP7_75t_R,33.588,92.880,N,no
spare_g39,hold,HB1xp67_ASAP7_75t_R,34.290,93.960,N,no
spare_g39,inv_a,INVx1_ASAP7_75t_R,32.346,93.150,FS,no
spare_g39,inv_b,INVx1_ASAP7_75t_R,32.670,93.690,FS,no
spare_g39,inv_c,INVx1_ASAP7_75t_R,32.454,93.960,N,no
spare_g39,nand2,NAND2x1_ASAP7_75t_R,32.832,93.690,FS,no
spare_g39,nor2,NOR2x1_ASAP7_75t_R,32.616,93.960,N,no
spare_g39,nor3,NOR3x1_ASAP7_75t_R,32.076,93.690,FS,no
spare_g39,tie_high,TIEHIx1_ASAP7_75t_R,36.774,93.150,FS,no
spare_g39,tie_low_a,TIELOx1_ASAP7_75t_R,34.398,93.150,FS,no
spare_g39,tie_low_b,TIELOx1_ASAP7_75t_R,35.532,92.880,N,no
spare_g39,xor2,XOR2x2_ASAP7_75t_R,31.968,93.420,N,no
spare_g40,and2,AND2x2_ASAP7_75t_R,66.798,86.400,N,no
spare_g40,and4,AND4x1_ASAP7_75t_R,67.068,86.670,FS,no
spare_g40,and5,AND5x1_ASAP7_75t_R,68.310,85.860,N,no
spare_g40,ao21,AO21x1_ASAP7_75t_R,66.204,88.830,FS,no
spare_g40,ao22,AO22x1_ASAP7_75t_R,66.150,88.020,N,no
spare_g40,buf,BUFx4_ASAP7_75t_R,65.988,86.400,N,no
spare_g40,flop_a,SDFHx1_ASAP7_75t_R,67.068,84.240,N,no
spare_g40,flop_b,SDFHx1_ASAP7_75t_R,66.636,87.210,FS,no
spare_g40,hold,HB1xp67_ASAP7_75t_R,68.040,86.940,N,no
spare_g40,inv_a,INVx1_ASAP7_75t_R,65.880,86.940,N,no
spare_g40,inv_b,INVx1_ASAP7_75t_R,65.178,87.210,FS,no
spare_g40,inv_c,INVx1_ASAP7_75t_R,65.880,87.750,FS,no
spare_g40,nand2,NAND2x1_ASAP7_75t_R,66.042,86.940,N,no
spare_g40,nor2,NOR2x1_ASAP7_75t_R,65.880,88.830,FS,no
spare_g40,nor3,NOR3x1_ASAP7_75t_R,67.122,86.400,N,no
spare_g40,tie_high,TIEHIx1_ASAP7_75t_R,69.444,86.670,FS,no
spare_g40,tie_low_a,TIELOx1_ASAP7_75t_R,67.608,87.480,N,no
spare_g40,tie_low_b,TIELOx1_ASAP7_75t_R,68.904,87.210,FS,no
spare_g40,xor2,XOR2x2_ASAP7_75t_R,67.446,86.670,FS,no
spare_g41,and2,AND2x2_ASAP7_75t_R,56.106,103.140,N,no
spare_g41,and4,AND4x1_ASAP7_75t_R,54.648,104.490,FS,no
spare_g41,and5,AND5x1_ASAP7_75t_R,57.672,103.680,N,no
spare_g41,ao21,AO21x1_ASAP7_75t_R,55.566,105.030,FS,no
spare_g41,ao22,AO22x1_ASAP7_75t_R,55.890,105.030,FS,no
spare_g41,buf,BUFx4_ASAP7_75t_R,55.566,103.410,FS,no
spare_g41,flop_a,SDFHx1_ASAP7_75t_R,57.780,104.760,N,no
spare_g41,flop_b,SDFHx1_ASAP7_75t_R,58.428,103.680,N,no
spare_g41,hold,HB1xp67_ASAP7_75t_R,56.754,104.220,N,no
spare_g41,inv_a,INVx1_ASAP7_75t_R,55.836,103.950,FS,no
spare_g41,inv_b,INVx1_ASAP7_75t_R,55.080,104.220,N,no
spare_g41,inv_c,INVx1_ASAP7_75t_R,55.026,104.490,FS,no
spare_g41,nand2,NAND2x1_ASAP7_75t_R,54.756,104.220,N,no
spare_g41,nor2,NOR2x1_ASAP7_75t_R,55.188,104.490,FS,no
spare_g41,nor3,NOR3x1_ASAP7_75t_R,55.998,103.410,FS,no
spare_g41,tie_high,TIEHIx1_ASAP7_75t_R,58.266,103.680,N,no
spare_g41,tie_low_a,TIELOx1_ASAP7_75t_R,57.132,104.220,N,no
spare_g41,tie_low_b,TIELOx1_ASAP7_75t_R,58.104,105.030,FS,no
spare_g41,xor2,XOR2x2_ASAP7_75t_R,55.998,103.950,FS,no
spare_g42,and2,AND2x2_ASAP7_75t_R,71.064,103.410,FS,no
spare_g42,and4,AND4x1_ASAP7_75t_R,71.496,104.760,N,no
spare_g42,and5,AND5x1_ASAP7_75t_R,71.766,103.680,N,no
spare_g42,ao21,AO21x1_ASAP7_75t_R,71.010,105.030,FS,no
spare_g42,ao22,AO22x1_ASAP7_75t_R,71.010,104.760,N,no
spare_g42,buf,BUFx4_ASAP7_75t_R,70.578,103.950,FS,no
spare_g42,flop_a,SDFHx1_ASAP7_75t_R,71.442,105.030,FS,no
spare_g42,flop_b,SDFHx1_ASAP7_75t_R,72.792,103.140,N,no
spare_g42,hold,HB1xp67_ASAP7_75t_R,72.306,104.220,N,no
spare_g42,inv_a,INVx1_ASAP7_75t_R,70.038,103.950,FS,no
spare_g42,inv_b,INVx1_ASAP7_75t_R,70.092,104.490,FS,no
spare_g42,inv_c,INVx1_ASAP7_75t_R,70.200,104.760,N,no
spare_g42,nand2,NAND2x1_ASAP7_75t_R,70.686,104.760,N,no
spare_g42,nor2,NOR2x1_ASAP7_75t_R,70.362,104.760,N,no
spare_g42,nor3,NOR3x1_ASAP7_75t_R,71.712,104.220,N,no
spare_g42,tie_high,TIEHIx1_ASAP7_75t_R,73.764,103.680,N,no
spare_g42,tie_low_a,TIELOx1_ASAP7_75t_R,72.738,104.220,N,no
spare_g42,tie_low_b,TIELOx1_ASAP7_75t_R,73.224,104.490,FS,no
spare_g42,xor2,XOR2x2_ASAP7_75t_R,71.172,103.680,N,no
spare_g43,and2,AND2x2_ASAP7_75t_R,103.464,103.410,FS,no
spare_g43,and4,AND4x1_ASAP7_75t_R,103.896,104.490,FS,no
spare_g43,and5,AND5x1_ASAP7_75t_R,104.382,103.950,FS,no
spare_g43,ao21,AO21x1_ASAP7_75t_R,103.410,104.220,N,no
spare_g43,ao22,AO22x1_ASAP7_75t_R,103.734,104.220,N,no
spare_g43,buf,BUFx4_ASAP7_75t_R,103.086,103.680,N,no
spare_g43,flop_a,SDFHx1_ASAP7_75t_R,104.274,104.490,FS,no
spare_g43,flop_b,SDFHx1_ASAP7_75t_R,104.814,103.950,FS,no
spare_g43,hold,HB1xp67_ASAP7_75t_R,104.166,103.950,FS,no
spare_g43,inv_a,INVx1_ASAP7_75t_R,102.924,103.680,N,no
spare_g43,inv_b,INVx1_ASAP7_75t_R,102.600,103.950,FS,no
spare_g43,inv_c,INVx1_ASAP7_75t_R,102.492,105.030,FS,no
spare_g43,nand2,NAND2x1_ASAP7_75t_R,103.086,104.220,N,no
spare_g43,nor2,NOR2x1_ASAP7_75t_R,103.572,105.030,FS,no
spare_g43,nor3,NOR3x1_ASAP7_75t_R,104.220,104.220,N,no
spare_g43,tie_high,TIEHIx1_ASAP7_75t_R,106.164,103.950,FS,no
spare_g43,tie_low_a,TIELOx1_ASAP7_75t_R,104.814,104.220,N,no
spare_g43,tie_low_b,TIELOx1_ASAP7_75t_R,105.624,104.490,FS,no
spare_g43,xor2,XOR2x2_ASAP7_75t_R,103.788,103.680,N,no
spare_g44,and2,AND2x2_ASAP7_75t_R,154.224,96.120,N,no
spare_g44,and4,AND4x1_ASAP7_75t_R,154.656,97.200,N,no
spare_g44,and5,AND5x1_ASAP7_75t_R,155.142,96.120,N,no
spare_g44,ao21,AO21x1_ASAP7_75t_R,154.170,96.660,N,no
spare_g44,ao22,AO22x1_ASAP7_75t_R,153.954,96.930,FS,no
spare_g44,buf,BUFx4_ASAP7_75t_R,153.846,96.390,FS,no
spare_g44,flop_a,SDFHx1_ASAP7_75t_R,155.304,96.930,FS,no
spare_g44,flop_b,SDFHx1_ASAP7_75t_R,155.034,96.390,FS,no
spare_g44,hold,HB1xp67_ASAP7_75t_R,155.088,96.930,FS,no
spare_g44,inv_a,INVx1_ASAP7_75t_R,153.684,96.390,FS,no
spare_g44,inv_b,INVx1_ASAP7_75t_R,153.684,96.660,N,no
spare_g44,inv_c,INVx1_ASAP7_75t_R,153.468,96.930,FS,no
spare_g44,nand2,NAND2x1_ASAP7_75t_R,153.846,96.660,N,no
spare_g44,nor2,NOR2x1_ASAP7_75t_R,153.630,96.930,FS,no
spare_g44,nor3,NOR3x1_ASAP7_75t_R,154.440,96.930,FS,no
spare_g44,tie_high,TIEHIx1_ASAP7_75t_R,157.356,96.660,N,no
spare_g44,tie_low_a,TIELOx1_ASAP7_75t_R,155.304,97.200,N,no
spare_g44,tie_low_b,TIELOx1_ASAP7_75t_R,156.384,97.200,N,no
spare_g44,xor2,XOR2x2_ASAP7_75t_R,154.440,96.390,FS,no
spare_g45,and2,AND2x2_ASAP7_75t_R,86.994,104.220,N,no
spare_g45,and4,AND4x1_ASAP7_75t_R,88.290,104.760,N,no
spare_g45,and5,AND5x1_ASAP7_75t_R,86.508,104.490,FS,no
spare_g45,ao21,AO21x1_ASAP7_75t_R,86.130,103.680,N,no
spare_g45,ao22,AO22x1_ASAP7_75t_R,85.374,105.030,FS,no
spare_g45,buf,BUFx4_ASAP7_75t_R,84.780,104.220,N,no
spare_g45,flop_a,SDFHx1_ASAP7_75t_R,87.318,104.220,N,no
spare_g45,flop_b,SDFHx1_ASAP7_75t_R,87.750,105.030,FS,no
spare_g45,hold,HB1xp67_ASAP7_75t_R,87.534,105.030,FS,no
spare_g45,inv_a,INVx1_ASAP7_75t_R,84.888,105.030,FS,no
spare_g45,inv_b,INVx1_ASAP7_75t_R,84.672,104.490,FS,no
spare_g45,inv_c,INVx1_ASAP7_75t_R,84.834,104.490,FS,no
spare_g45,nand2,NAND2x1_ASAP7_75t_R,85.158,104.220,N,no
spare_g45,nor2,NOR2x1_ASAP7_75t_R,84.348,104.490,FS,no
spare_g45,nor3,NOR3x1_ASAP7_75t_R,86.454,103.680,N,no
spare_g45,tie_high,TIEHIx1_ASAP7_75t_R,88.884,104.760,N,no
spare_g45,tie_low_a,TIELOx1_ASAP7_75t_R,88.128,104.760,N,no
spare_g45,tie_low_b,TIELOx1_ASAP7_75t_R,88.668,104.760,N,no
spare_g45,xor2,XOR2x2_ASAP7_75t_R,86.508,105.030,FS,no
