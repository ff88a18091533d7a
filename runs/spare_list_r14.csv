group,kind,master,x,y,orientation,used
spare_g00,and2,AND2x2_ASAP7_75t_R,149.904,2.160,N,no
spare_g00,and4,AND4x1_ASAP7_75t_R,150.606,3.240,N,no
spare_g00,and5,AND5x1_ASAP7_75t_R,151.308,2.970,FS,no
spare_g00,ao21,AO21x1_ASAP7_75t_R,149.850,2.700,N,no
spare_g00,ao22,AO22x1_ASAP7_75t_R,149.580,2.970,FS,no
spare_g00,buf,BUFx4_ASAP7_75t_R,149.526,2.430,FS,no
spare_g00,flop_a,SDFHx1_ASAP7_75t_R,150.498,2.160,N,no
spare_g00,flop_b,SDFHx1_ASAP7_75t_R,150.498,2.430,FS,no
spare_g00,hold,HB1xp67_ASAP7_75t_R,150.174,2.700,N,no
spare_g00,inv_a,INVx1_ASAP7_75t_R,149.364,2.430,FS,no
spare_g00,inv_b,INVx1_ASAP7_75t_R,149.040,2.700,N,no
spare_g00,inv_c,INVx1_ASAP7_75t_R,148.986,2.970,FS,no
spare_g00,nand2,NAND2x1_ASAP7_75t_R,149.526,2.700,N,no
spare_g00,nor2,NOR2x1_ASAP7_75t_R,149.202,2.700,N,no
spare_g00,nor3,NOR3x1_ASAP7_75t_R,150.066,2.970,FS,no
spare_g00,tie_high,TIEHIx1_ASAP7_75t_R,152.604,2.430,FS,no
spare_g00,tie_low_a,TIELOx1_ASAP7_75t_R,150.984,3.240,N,no
spare_g00,tie_low_b,TIELOx1_ASAP7_75t_R,152.550,2.970,FS,no
spare_g00,xor2,XOR2x2_ASAP7_75t_R,149.904,2.430,FS,no
spare_g01,and2,AND2x2_ASAP7_75t_R,24.894,6.750,FS,no
spare_g01,and4,AND4x1_ASAP7_75t_R,25.272,7.020,N,no
spare_g01,and5,AND5x1_ASAP7_75t_R,25.542,6.210,FS,no
spare_g01,ao21,AO21x1_ASAP7_75t_R,24.570,6.750,FS,no
spare_g01,ao22,AO22x1_ASAP7_75t_R,24.354,7.560,N,no
spare_g01,buf,BUFx4_ASAP7_75t_R,24.192,6.750,FS,no
spare_g01,flop_a,SDFHx1_ASAP7_75t_R,25.650,7.020,N,no
spare_g01,flop_b,SDFHx1_ASAP7_75t_R,25.758,6.480,N,no
spare_g01,hold,HB1xp67_ASAP7_75t_R,25.488,7.830,FS,no
spare_g01,inv_a,INVx1_ASAP7_75t_R,24.084,6.210,FS,no
spare_g01,inv_b,INVx1_ASAP7_75t_R,24.084,7.560,N,no
spare_g01,inv_c,INVx1_ASAP7_75t_R,23.868,7.830,FS,no
spare_g01,nand2,NAND2x1_ASAP7_75t_R,24.462,7.290,FS,no
spare_g01,nor2,NOR2x1_ASAP7_75t_R,23.544,7.830,FS,no
spare_g01,nor3,NOR3x1_ASAP7_75t_R,24.786,7.290,FS,no
spare_g01,tie_high,TIEHIx1_ASAP7_75t_R,27.324,6.480,N,no
spare_g01,tie_low_a,TIELOx1_ASAP7_75t_R,25.596,6.480,N,no
spare_g01,tie_low_b,TIELOx1_ASAP7_75t_R,26.784,7.290,FS,no
spare_g01,xor2,XOR2x2_ASAP7_75t_R,25.002,6.480,N,no
spare_g02,and2,AND2x2_ASAP7_75t_R,114.264,11.880,N,no
spare_g02,and4,AND4x1_ASAP7_75t_R,115.182,11.880,N,no
spare_g02,and5,AND5x1_ASAP7_75t_R,115.398,11.070,FS,no
spare_g02,ao21,AO21x1_ASAP7_75t_R,114.264,10.800,N,no
spare_g02,ao22,AO22x1_ASAP7_75t_R,113.778,10.800,N,no
spare_g02,buf,BUFx4_ASAP7_75t_R,113.400,10.800,N,no
spare_g02,flop_a,SDFHx1_ASAP7_75t_R,115.722,11.610,FS,no
spare_g02,flop_b,SDFHx1_ASAP7_75t_R,115.830,11.070,FS,no
spare_g02,hold,HB1xp67_ASAP7_75t_R,115.506,11.610,FS,no
spare_g02,inv_a,INVx1_ASAP7_75t_R,113.724,11.070,FS,no
spare_g02,inv_b,INVx1_ASAP7_75t_R,113.022,11.340,N,no
spare_g02,inv_c,INVx1_ASAP7_75t_R,114.048,12.150,FS,no
spare_g02,nand2,NAND2x1_ASAP7_75t_R,113.076,11.070,FS,no
spare_g02,nor2,NOR2x1_ASAP7_75t_R,113.184,12.150,FS,no
spare_g02,nor3,NOR3x1_ASAP7_75t_R,114.912,11.610,FS,no
spare_g02,tie_high,TIEHIx1_ASAP7_75t_R,117.180,11.070,FS,no
spare_g02,tie_low_a,TIELOx1_ASAP7_75t_R,115.884,11.340,N,no
spare_g02,tie_low_b,TIELOx1_ASAP7_75t_R,116.424,11.340,N,no
spare_g02,xor2,XOR2x2_ASAP7_75t_R,112.806,10.800,N,no
spare_g03,and2,AND2x2_ASAP7_75t_R,150.714,12.150,FS,no
spare_g03,and4,AND4x1_ASAP7_75t_R,151.956,12.690,FS,no
spare_g03,and5,AND5x1_ASAP7_75t_R,151.416,12.150,FS,no
spare_g03,ao21,AO21x1_ASAP7_75t_R,150.930,12.690,FS,no
spare_g03,ao22,AO22x1_ASAP7_75t_R,151.092,13.230,FS,no
spare_g03,buf,BUFx4_ASAP7_75t_R,150.012,12.150,FS,no
spare_g03,flop_a,SDFHx1_ASAP7_75t_R,148.500,12.690,FS,no
spare_g03,flop_b,SDFHx1_ASAP7_75t_R,151.740,12.420,N,no
spare_g03,hold,HB1xp67_ASAP7_75t_R,151.524,12.420,N,no
spare_g03,inv_a,INVx1_ASAP7_75t_R,150.444,11.880,N,no
spare_g03,inv_b,INVx1_ASAP7_75t_R,150.012,12.420,N,no
spare_g03,inv_c,INVx1_ASAP7_75t_R,150.444,12.690,FS,no
spare_g03,nand2,NAND2x1_ASAP7_75t_R,150.390,12.150,FS,no
spare_g03,nor2,NOR2x1_ASAP7_75t_R,150.606,12.690,FS,no
spare_g03,nor3,NOR3x1_ASAP7_75t_R,151.254,12.690,FS,no
spare_g03,tie_high,TIEHIx1_ASAP7_75t_R,153.684,11.880,N,no
spare_g03,tie_low_a,TIELOx1_ASAP7_75t_R,152.334,12.690,FS,no
spare_g03,tie_low_b,TIELOx1_ASAP7_75t_R,152.928,12.690,FS,no
spare_g03,xor2,XOR2x2_ASAP7_75t_R,149.850,12.690,FS,no
spare_g04,and2,AND2x2_ASAP7_75t_R,64.584,14.850,FS,no
spare_g04,and4,AND4x1_ASAP7_75t_R,65.664,15.930,FS,no
spare_g04,and5,AND5x1_ASAP7_75t_R,65.664,15.120,N,no
spare_g04,ao21,AO21x1_ASAP7_75t_R,63.990,16.470,FS,no
spare_g04,ao22,AO22x1_ASAP7_75t_R,64.638,16.470,FS,no
spare_g04,buf,BUFx4_ASAP7_75t_R,63.126,15.390,FS,no
spare_g04,flop_a,SDFHx1_ASAP7_75t_R,65.502,16.470,FS,no
spare_g04,flop_b,SDFHx1_ASAP7_75t_R,65.934,14.310,FS,no
spare_g04,hold,HB1xp67_ASAP7_75t_R,65.502,15.390,FS,no
spare_g04,inv_a,INVx1_ASAP7_75t_R,64.044,15.660,N,no
spare_g04,inv_b,INVx1_ASAP7_75t_R,63.288,15.660,N,no
spare_g04,inv_c,INVx1_ASAP7_75t_R,63.504,16.470,FS,no
spare_g04,nand2,NAND2x1_ASAP7_75t_R,64.206,16.200,N,no
spare_g04,nor2,NOR2x1_ASAP7_75t_R,64.314,16.470,FS,no
spare_g04,nor3,NOR3x1_ASAP7_75t_R,65.718,15.390,FS,no
spare_g04,tie_high,TIEHIx1_ASAP7_75t_R,67.284,15.390,FS,no
spare_g04,tie_low_a,TIELOx1_ASAP7_75t_R,66.150,15.660,N,no
spare_g04,tie_low_b,TIELOx1_ASAP7_75t_R,66.744,15.930,FS,no
spare_g04,xor2,XOR2x2_ASAP7_75t_R,64.476,15.120,N,no
spare_g05,and2,AND2x2_ASAP7_75t_R,76.464,33.210,FS,no
spare_g05,and4,AND4x1_ASAP7_75t_R,76.896,34.020,N,no
spare_g05,and5,AND5x1_ASAP7_75t_R,78.138,34.560,N,no
spare_g05,ao21,AO21x1_ASAP7_75t_R,76.302,34.560,N,no
spare_g05,ao22,AO22x1_ASAP7_75t_R,76.032,34.290,FS,no
spare_g05,buf,BUFx4_ASAP7_75t_R,75.762,34.020,N,no
spare_g05,flop_a,SDFHx1_ASAP7_75t_R,75.924,33.480,N,no
spare_g05,flop_b,SDFHx1_ASAP7_75t_R,77.814,32.940,N,no
spare_g05,hold,HB1xp67_ASAP7_75t_R,77.274,34.830,FS,no
spare_g05,inv_a,INVx1_ASAP7_75t_R,75.600,34.020,N,no
spare_g05,inv_b,INVx1_ASAP7_75t_R,75.438,34.020,N,no
spare_g05,inv_c,INVx1_ASAP7_75t_R,75.546,34.290,FS,no
spare_g05,nand2,NAND2x1_ASAP7_75t_R,75.708,34.290,FS,no
spare_g05,nor2,NOR2x1_ASAP7_75t_R,75.978,34.560,N,no
spare_g05,nor3,NOR3x1_ASAP7_75t_R,76.140,34.020,N,no
spare_g05,tie_high,TIEHIx1_ASAP7_75t_R,79.380,34.020,N,no
spare_g05,tie_low_a,TIELOx1_ASAP7_75t_R,77.976,34.560,N,no
spare_g05,tie_low_b,TIELOx1_ASAP7_75t_R,78.840,34.560,N,no
spare_g05,xor2,XOR2x2_ASAP7_75t_R,77.274,34.020,N,no
spare_g06,and2,AND2x2_ASAP7_75t_R,19.062,35.640,N,no
spare_g06,and4,AND4x1_ASAP7_75t_R,19.926,36.720,N,no
spare_g06,and5,AND5x1_ASAP7_75t_R,20.088,36.180,N,no
spare_g06,ao21,AO21x1_ASAP7_75t_R,18.792,36.450,FS,no
spare_g06,ao22,AO22x1_ASAP7_75t_R,18.144,36.450,FS,no
spare_g06,buf,BUFx4_ASAP7_75t_R,18.684,35.910,FS,no
spare_g06,flop_a,SDFHx1_ASAP7_75t_R,20.304,36.720,N,no
spare_g06,flop_b,SDFHx1_ASAP7_75t_R,20.520,36.180,N,no
spare_g06,hold,HB1xp67_ASAP7_75t_R,20.088,35.640,N,no
spare_g06,inv_a,INVx1_ASAP7_75t_R,18.522,35.910,FS,no
spare_g06,inv_b,INVx1_ASAP7_75t_R,18.522,36.180,N,no
spare_g06,inv_c,INVx1_ASAP7_75t_R,18.630,36.450,FS,no
spare_g06,nand2,NAND2x1_ASAP7_75t_R,18.198,36.180,N,no
spare_g06,nor2,NOR2x1_ASAP7_75t_R,18.846,36.990,FS,no
spare_g06,nor3,NOR3x1_ASAP7_75t_R,19.386,35.640,N,no
spare_g06,tie_high,TIEHIx1_ASAP7_75t_R,21.708,35.910,FS,no
spare_g06,tie_low_a,TIELOx1_ASAP7_75t_R,20.736,35.910,FS,no
spare_g06,tie_low_b,TIELOx1_ASAP7_75t_R,21.384,36.450,FS,no
spare_g06,xor2,XOR2x2_ASAP7_75t_R,20.304,35.640,N,no
spare_g07,and2,AND2x2_ASAP7_75t_R,137.970,41.040,N,no
spare_g07,and4,AND4x1_ASAP7_75t_R,138.456,42.390,FS,no
spare_g07,and5,AND5x1_ASAP7_75t_R,138.942,40.770,FS,no
spare_g07,ao21,AO21x1_ASAP7_75t_R,137.538,41.310,FS,no
spare_g07,ao22,AO22x1_ASAP7_75t_R,137.754,42.120,N,no
spare_g07,buf,BUFx4_ASAP7_75t_R,136.998,41.310,FS,no
spare_g07,flop_a,SDFHx1_ASAP7_75t_R,139.590,41.850,FS,no
spare_g07,flop_b,SDFHx1_ASAP7_75t_R,139.104,41.040,N,no
spare_g07,hold,HB1xp67_ASAP7_75t_R,138.888,41.040,N,no
spare_g07,inv_a,INVx1_ASAP7_75t_R,137.322,41.580,N,no
spare_g07,inv_b,INVx1_ASAP7_75t_R,137.376,41.310,FS,no
spare_g07,inv_c,INVx1_ASAP7_75t_R,137.484,42.390,FS,no
spare_g07,nand2,NAND2x1_ASAP7_75t_R,137.862,41.850,FS,no
spare_g07,nor2,NOR2x1_ASAP7_75t_R,137.430,42.120,N,no
spare_g07,nor3,NOR3x1_ASAP7_75t_R,138.294,41.040,N,no
spare_g07,tie_high,TIEHIx1_ASAP7_75t_R,140.724,41.580,N,no
spare_g07,tie_low_a,TIELOx1_ASAP7_75t_R,139.752,41.580,N,no
spare_g07,tie_low_b,TIELOx1_ASAP7_75t_R,140.184,41.580,N,no
spare_g07,xor2,XOR2x2_ASAP7_75t_R,137.376,41.040,N,no
spare_g08,and2,AND2x2_ASAP7_75t_R,171.504,42.120,N,no
spare_g08,and4,AND4x1_ASAP7_75t_R,171.342,43.470,FS,no
spare_g08,and5,AND5x1_ASAP7_75t_R,172.584,42.930,FS,no
spare_g08,ao21,AO21x1_ASAP7_75t_R,171.018,43.200,N,no
spare_g08,ao22,AO22x1_ASAP7_75t_R,171.342,42.660,N,no
spare_g08,buf,BUFx4_ASAP7_75t_R,171.126,42.120,N,no
spare_g08,flop_a,SDFHx1_ASAP7_75t_R,171.828,42.660,N,no
spare_g08,flop_b,SDFHx1_ASAP7_75t_R,173.016,42.390,FS,no
spare_g08,hold,HB1xp67_ASAP7_75t_R,172.638,42.390,FS,no
spare_g08,inv_a,INVx1_ASAP7_75t_R,170.964,42.120,N,no
spare_g08,inv_b,INVx1_ASAP7_75t_R,171.072,42.660,N,no
spare_g08,inv_c,INVx1_ASAP7_75t_R,170.478,42.930,FS,no
spare_g08,nand2,NAND2x1_ASAP7_75t_R,170.586,42.660,N,no
spare_g08,nor2,NOR2x1_ASAP7_75t_R,170.694,43.200,N,no
spare_g08,nor3,NOR3x1_ASAP7_75t_R,171.990,42.930,FS,no
spare_g08,tie_high,TIEHIx1_ASAP7_75t_R,174.528,42.120,N,no
spare_g08,tie_low_a,TIELOx1_ASAP7_75t_R,172.854,42.390,FS,no
spare_g08,tie_low_b,TIELOx1_ASAP7_75t_R,173.664,42.930,FS,no
spare_g08,xor2,XOR2x2_ASAP7_75t_R,172.044,42.390,FS,no
spare_g09,and2,AND2x2_ASAP7_75t_R,2.268,57.240,N,no
spare_g09,and4,AND4x1_ASAP7_75t_R,2.592,58.320,N,no
spare_g09,and5,AND5x1_ASAP7_75t_R,2.862,57.510,FS,no
spare_g09,ao21,AO21x1_ASAP7_75t_R,2.268,57.780,N,no
spare_g09,ao22,AO22x1_ASAP7_75t_R,2.430,58.050,FS,no
spare_g09,buf,BUFx4_ASAP7_75t_R,2.592,57.240,N,no
spare_g09,flop_a,SDFHx1_ASAP7_75t_R,2.916,58.050,FS,no
spare_g09,flop_b,SDFHx1_ASAP7_75t_R,3.294,57.510,FS,no
spare_g09,hold,HB1xp67_ASAP7_75t_R,2.916,57.780,N,no
spare_g09,inv_a,INVx1_ASAP7_75t_R,2.268,56.970,FS,no
spare_g09,inv_b,INVx1_ASAP7_75t_R,2.268,58.050,FS,no
spare_g09,inv_c,INVx1_ASAP7_75t_R,2.268,58.590,FS,no
spare_g09,nand2,NAND2x1_ASAP7_75t_R,2.592,57.780,N,no
spare_g09,nor2,NOR2x1_ASAP7_75t_R,2.268,58.320,N,no
spare_g09,nor3,NOR3x1_ASAP7_75t_R,3.294,57.780,N,no
spare_g09,tie_high,TIEHIx1_ASAP7_75t_R,4.644,57.510,FS,no
spare_g09,tie_low_a,TIELOx1_ASAP7_75t_R,3.132,57.780,N,no
spare_g09,tie_low_b,TIELOx1_ASAP7_75t_R,4.266,58.050,FS,no
spare_g09,xor2,XOR2x2_ASAP7_75t_R,2.268,57.510,FS,no
spare_g10,and2,AND2x2_ASAP7_75t_R,18.198,62.910,FS,no
spare_g10,and4,AND4x1_ASAP7_75t_R,18.954,63.990,FS,no
spare_g10,and5,AND5x1_ASAP7_75t_R,19.602,63.180,N,no
spare_g10,ao21,AO21x1_ASAP7_75t_R,17.604,62.910,FS,no
spare_g10,ao22,AO22x1_ASAP7_75t_R,18.090,64.260,N,no
spare_g10,buf,BUFx4_ASAP7_75t_R,16.740,62.910,FS,no
spare_g10,flop_a,SDFHx1_ASAP7_75t_R,19.332,63.990,FS,no
spare_g10,flop_b,SDFHx1_ASAP7_75t_R,19.602,62.640,N,no
spare_g10,hold,HB1xp67_ASAP7_75t_R,19.386,63.180,N,no
spare_g10,inv_a,INVx1_ASAP7_75t_R,17.604,63.180,N,no
spare_g10,inv_b,INVx1_ASAP7_75t_R,17.442,62.910,FS,no
spare_g10,inv_c,INVx1_ASAP7_75t_R,16.956,63.450,FS,no
spare_g10,nand2,NAND2x1_ASAP7_75t_R,17.118,62.910,FS,no
spare_g10,nor2,NOR2x1_ASAP7_75t_R,17.766,64.260,N,no
spare_g10,nor3,NOR3x1_ASAP7_75t_R,20.034,63.180,N,no
spare_g10,tie_high,TIEHIx1_ASAP7_75t_R,20.844,62.910,FS,no
spare_g10,tie_low_a,TIELOx1_ASAP7_75t_R,19.656,63.720,N,no
spare_g10,tie_low_b,TIELOx1_ASAP7_75t_R,20.304,63.450,FS,no
spare_g10,xor2,XOR2x2_ASAP7_75t_R,19.008,62.640,N,no
spare_g11,and2,AND2x2_ASAP7_75t_R,32.670,63.450,FS,yes
spare_g11,and4,AND4x1_ASAP7_75t_R,32.670,64.800,N,yes
spare_g11,and5,AND5x1_ASAP7_75t_R,33.156,63.990,FS,yes
spare_g11,ao21,AO21x1_ASAP7_75t_R,32.346,63.450,FS,no
spare_g11,ao22,AO22x1_ASAP7_75t_R,32.184,64.800,N,no
spare_g11,buf,BUFx4_ASAP7_75t_R,31.806,63.180,N,no
spare_g11,flop_a,SDFHx1_ASAP7_75t_R,32.994,62.910,FS,no
spare_g11,flop_b,SDFHx1_ASAP7_75t_R,33.696,63.720,N,no
spare_g11,hold,HB1xp67_ASAP7_75t_R,33.318,64.530,FS,no
spare_g11,inv_a,INVx1_ASAP7_75t_R,31.644,64.260,N,no
spare_g11,inv_b,INVx1_ASAP7_75t_R,31.212,64.530,FS,no
spare_g11,inv_c,INVx1_ASAP7_75t_R,31.050,64.530,FS,no
spare_g11,nand2,NAND2x1_ASAP7_75t_R,31.104,64.800,N,no
spare_g11,nor2,NOR2x1_ASAP7_75t_R,31.428,64.800,N,no
spare_g11,nor3,NOR3x1_ASAP7_75t_R,32.292,64.260,N,no
spare_g11,tie_high,TIEHIx1_ASAP7_75t_R,35.316,63.720,N,no
spare_g11,tie_low_a,TIELOx1_ASAP7_75t_R,33.534,64.530,FS,no
spare_g11,tie_low_b,TIELOx1_ASAP7_75t_R,34.560,64.530,FS,no
spare_g11,xor2,XOR2x2_ASAP7_75t_R,32.886,64.260,N,no
spare_g12,and2,AND2x2_ASAP7_75t_R,78.624,58.860,N,no
spare_g12,and4,AND4x1_ASAP7_75t_R,78.192,60.750,FS,no
spare_g12,and5,AND5x1_ASAP7_75t_R,79.812,59.670,FS,no
spare_g12,ao21,AO21x1_ASAP7_75t_R,77.598,59.940,N,no
spare_g12,ao22,AO22x1_ASAP7_75t_R,78.408,61.020,N,no
spare_g12,buf,BUFx4_ASAP7_75t_R,78.678,59.400,N,no
spare_g12,flop_a,SDFHx1_ASAP7_75t_R,78.894,61.020,N,no
spare_g12,flop_b,SDFHx1_ASAP7_75t_R,80.082,59.940,N,no
spare_g12,hold,HB1xp67_ASAP7_75t_R,78.948,60.210,FS,no
spare_g12,inv_a,INVx1_ASAP7_75t_R,78.084,59.670,FS,no
spare_g12,inv_b,INVx1_ASAP7_75t_R,77.922,59.940,N,no
spare_g12,inv_c,INVx1_ASAP7_75t_R,77.544,60.480,N,no
spare_g12,nand2,NAND2x1_ASAP7_75t_R,77.274,59.940,N,no
spare_g12,nor2,NOR2x1_ASAP7_75t_R,78.084,61.020,N,no
spare_g12,nor3,NOR3x1_ASAP7_75t_R,79.434,60.210,FS,no
spare_g12,tie_high,TIEHIx1_ASAP7_75t_R,82.188,59.130,FS,no
spare_g12,tie_low_a,TIELOx1_ASAP7_75t_R,80.028,60.210,FS,no
spare_g12,tie_low_b,TIELOx1_ASAP7_75t_R,80.892,61.290,FS,no
spare_g12,xor2,XOR2x2_ASAP7_75t_R,79.218,59.670,FS,no
spare_g13,and2,AND2x2_ASAP7_75t_R,80.676,58.860,N,no
spare_g13,and4,AND4x1_ASAP7_75t_R,81.378,61.290,FS,no
spare_g13,and5,AND5x1_ASAP7_75t_R,81.432,59.940,N,no
spare_g13,ao21,AO21x1_ASAP7_75t_R,80.352,58.860,N,no
spare_g13,ao22,AO22x1_ASAP7_75t_R,80.622,60.750,FS,no
spare_g13,buf,BUFx4_ASAP7_75t_R,79.650,58.860,N,no
spare_g13,flop_a,SDFHx1_ASAP7_75t_R,81.108,60.750,FS,no
spare_g13,flop_b,SDFHx1_ASAP7_75t_R,81.864,59.940,N,no
spare_g13,hold,HB1xp67_ASAP7_75t_R,81.864,59.670,FS,no
spare_g13,inv_a,INVx1_ASAP7_75t_R,80.676,59.400,N,no
spare_g13,inv_b,INVx1_ASAP7_75t_R,80.352,60.750,FS,no
spare_g13,inv_c,INVx1_ASAP7_75t_R,80.352,61.290,FS,no
spare_g13,nand2,NAND2x1_ASAP7_75t_R,80.028,58.860,N,no
spare_g13,nor2,NOR2x1_ASAP7_75t_R,81.054,61.290,FS,no
spare_g13,nor3,NOR3x1_ASAP7_75t_R,80.946,59.400,N,no
spare_g13,tie_high,TIEHIx1_ASAP7_75t_R,83.214,59.670,FS,no
spare_g13,tie_low_a,TIELOx1_ASAP7_75t_R,82.296,60.480,N,no
spare_g13,tie_low_b,TIELOx1_ASAP7_75t_R,82.944,60.480,N,no
spare_g13,xor2,XOR2x2_ASAP7_75t_R,81.540,59.400,N,no
spare_g14,and2,AND2x2_ASAP7_75t_R,109.782,61.020,N,no
spare_g14,and4,AND4x1_ASAP7_75t_R,110.106,61.290,FS,no
spare_g14,and5,AND5x1_ASAP7_75t_R,110.862,60.210,FS,no
spare_g14,ao21,AO21x1_ASAP7_75t_R,109.458,61.020,N,no
spare_g14,ao22,AO22x1_ASAP7_75t_R,109.674,61.560,N,no
spare_g14,buf,BUFx4_ASAP7_75t_R,109.296,60.750,FS,no
spare_g14,flop_a,SDFHx1_ASAP7_75t_R,110.754,61.560,N,no
spare_g14,flop_b,SDFHx1_ASAP7_75t_R,111.294,61.290,FS,no
spare_g14,hold,HB1xp67_ASAP7_75t_R,110.484,61.290,FS,no
spare_g14,inv_a,INVx1_ASAP7_75t_R,109.134,60.750,FS,no
spare_g14,inv_b,INVx1_ASAP7_75t_R,109.296,61.020,N,no
spare_g14,inv_c,INVx1_ASAP7_75t_R,109.458,61.560,N,no
spare_g14,nand2,NAND2x1_ASAP7_75t_R,108.972,61.020,N,no
spare_g14,nor2,NOR2x1_ASAP7_75t_R,109.566,61.830,FS,no
spare_g14,nor3,NOR3x1_ASAP7_75t_R,110.160,61.560,N,no
spare_g14,tie_high,TIEHIx1_ASAP7_75t_R,112.590,60.750,FS,no
spare_g14,tie_low_a,TIELOx1_ASAP7_75t_R,111.024,60.750,FS,no
spare_g14,tie_low_b,TIELOx1_ASAP7_75t_R,112.104,61.560,N,no
spare_g14,xor2,XOR2x2_ASAP7_75t_R,110.700,61.290,FS,no
spare_g15,and2,AND2x2_ASAP7_75t_R,165.024,61.830,FS,no
spare_g15,and4,AND4x1_ASAP7_75t_R,165.456,62.370,FS,no
spare_g15,and5,AND5x1_ASAP7_75t_R,165.942,61.830,FS,no
spare_g15,ao21,AO21x1_ASAP7_75t_R,164.916,62.100,N,no
spare_g15,ao22,AO22x1_ASAP7_75t_R,164.970,62.370,FS,no
spare_g15,buf,BUFx4_ASAP7_75t_R,164.646,61.830,FS,no
spare_g15,flop_a,SDFHx1_ASAP7_75t_R,165.834,62.100,N,no
spare_g15,flop_b,SDFHx1_ASAP7_75t_R,166.374,61.830,FS,no
spare_g15,hold,HB1xp67_ASAP7_75t_R,165.888,62.370,FS,no
spare_g15,inv_a,INVx1_ASAP7_75t_R,164.484,61.830,FS,no
spare_g15,inv_b,INVx1_ASAP7_75t_R,164.430,62.100,N,no
spare_g15,inv_c,INVx1_ASAP7_75t_R,164.484,62.370,FS,no
spare_g15,nand2,NAND2x1_ASAP7_75t_R,164.592,62.100,N,no
spare_g15,nor2,NOR2x1_ASAP7_75t_R,164.646,62.370,FS,no
spare_g15,nor3,NOR3x1_ASAP7_75t_R,165.240,62.100,N,no
spare_g15,tie_high,TIEHIx1_ASAP7_75t_R,167.724,61.830,FS,no
spare_g15,tie_low_a,TIELOx1_ASAP7_75t_R,166.104,62.370,FS,no
spare_g15,tie_low_b,TIELOx1_ASAP7_75t_R,167.400,62.370,FS,no
spare_g15,xor2,XOR2x2_ASAP7_75t_R,165.348,61.830,FS,no
spare_g16,and2,AND2x2_ASAP7_75t_R,51.732,69.390,FS,no
spare_g16,and4,AND4x1_ASAP7_75t_R,51.894,70.200,N,no
spare_g16,and5,AND5x1_ASAP7_75t_R,52.758,69.930,FS,no
spare_g16,ao21,AO21x1_ASAP7_75t_R,50.922,71.820,N,no
spare_g16,ao22,AO22x1_ASAP7_75t_R,50.814,72.090,FS,no
spare_g16,buf,BUFx4_ASAP7_75t_R,50.922,70.740,N,no
spare_g16,flop_a,SDFHx1_ASAP7_75t_R,52.272,71.550,FS,no
spare_g16,flop_b,SDFHx1_ASAP7_75t_R,53.460,70.470,FS,no
spare_g16,hold,HB1xp67_ASAP7_75t_R,51.678,71.280,N,no
spare_g16,inv_a,INVx1_ASAP7_75t_R,51.246,71.280,N,no
spare_g16,inv_b,INVx1_ASAP7_75t_R,50.004,70.470,FS,no
spare_g16,inv_c,INVx1_ASAP7_75t_R,50.220,71.550,FS,no
spare_g16,nand2,NAND2x1_ASAP7_75t_R,51.732,71.550,FS,no
spare_g16,nor2,NOR2x1_ASAP7_75t_R,51.624,72.090,FS,no
spare_g16,nor3,NOR3x1_ASAP7_75t_R,52.164,72.090,FS,no
spare_g16,tie_high,TIEHIx1_ASAP7_75t_R,54.378,70.740,N,no
spare_g16,tie_low_a,TIELOx1_ASAP7_75t_R,52.164,70.470,FS,no
spare_g16,tie_low_b,TIELOx1_ASAP7_75t_R,53.784,71.010,FS,no
spare_g16,xor2,XOR2x2_ASAP7_75t_R,52.488,69.390,FS,no
spare_g17,and2,AND2x2_ASAP7_75t_R,60.264,69.120,N,no
spare_g17,and4,AND4x1_ASAP7_75t_R,60.696,69.930,FS,no
spare_g17,and5,AND5x1_ASAP7_75t_R,61.344,69.390,FS,no
spare_g17,ao21,AO21x1_ASAP7_75t_R,60.210,70.200,N,no
spare_g17,ao22,AO22x1_ASAP7_75t_R,59.238,70.200,N,no
spare_g17,buf,BUFx4_ASAP7_75t_R,59.886,69.390,FS,no
spare_g17,flop_a,SDFHx1_ASAP7_75t_R,60.696,70.740,N,no
spare_g17,flop_b,SDFHx1_ASAP7_75t_R,60.696,69.120,N,no
spare_g17,hold,HB1xp67_ASAP7_75t_R,61.128,69.660,N,no
spare_g17,inv_a,INVx1_ASAP7_75t_R,59.400,69.390,FS,no
spare_g17,inv_b,INVx1_ASAP7_75t_R,59.508,69.120,N,no
spare_g17,inv_c,INVx1_ASAP7_75t_R,59.724,70.200,N,no
spare_g17,nand2,NAND2x1_ASAP7_75t_R,59.562,69.390,FS,no
spare_g17,nor2,NOR2x1_ASAP7_75t_R,59.886,70.200,N,no
spare_g17,nor3,NOR3x1_ASAP7_75t_R,59.670,69.120,N,no
spare_g17,tie_high,TIEHIx1_ASAP7_75t_R,62.964,69.390,FS,no
spare_g17,tie_low_a,TIELOx1_ASAP7_75t_R,61.344,69.660,N,no
spare_g17,tie_low_b,TIELOx1_ASAP7_75t_R,62.424,70.200,N,no
spare_g17,xor2,XOR2x2_ASAP7_75t_R,60.264,69.660,N,no
spare_g18,and2,AND2x2_ASAP7_75t_R,76.302,71.550,FS,no
spare_g18,and4,AND4x1_ASAP7_75t_R,76.896,72.630,FS,no
spare_g18,and5,AND5x1_ASAP7_75t_R,77.544,71.820,N,no
spare_g18,ao21,AO21x1_ASAP7_75t_R,76.410,72.630,FS,no
spare_g18,ao22,AO22x1_ASAP7_75t_R,76.086,71.820,N,no
spare_g18,buf,BUFx4_ASAP7_75t_R,76.032,71.280,N,no
spare_g18,flop_a,SDFHx1_ASAP7_75t_R,76.626,71.550,FS,no
spare_g18,flop_b,SDFHx1_ASAP7_75t_R,78.570,71.550,FS,no
spare_g18,hold,HB1xp67_ASAP7_75t_R,77.328,72.630,FS,no
spare_g18,inv_a,INVx1_ASAP7_75t_R,75.924,71.820,N,no
spare_g18,inv_b,INVx1_ASAP7_75t_R,75.870,71.280,N,no
spare_g18,inv_c,INVx1_ASAP7_75t_R,75.924,72.630,FS,no
spare_g18,nand2,NAND2x1_ASAP7_75t_R,75.600,71.550,FS,no
spare_g18,nor2,NOR2x1_ASAP7_75t_R,76.086,72.630,FS,no
spare_g18,nor3,NOR3x1_ASAP7_75t_R,76.842,72.090,FS,no
spare_g18,tie_high,TIEHIx1_ASAP7_75t_R,78.786,71.280,N,no
spare_g18,tie_low_a,TIELOx1_ASAP7_75t_R,77.490,71.010,FS,no
spare_g18,tie_low_b,TIELOx1_ASAP7_75t_R,78.948,72.090,FS,no
spare_g18,xor2,XOR2x2_ASAP7_75t_R,76.410,71.280,N,no
spare_g19,and2,AND2x2_ASAP7_75t_R,114.264,64.800,N,no
spare_g19,and4,AND4x1_ASAP7_75t_R,114.696,65.880,N,no
spare_g19,and5,AND5x1_ASAP7_75t_R,115.182,64.800,N,no
spare_g19,ao21,AO21x1_ASAP7_75t_R,113.886,65.880,N,no
spare_g19,ao22,AO22x1_ASAP7_75t_R,114.210,65.880,N,no
spare_g19,buf,BUFx4_ASAP7_75t_R,113.886,64.800,N,no
spare_g19,flop_a,SDFHx1_ASAP7_75t_R,115.074,65.880,N,no
spare_g19,flop_b,SDFHx1_ASAP7_75t_R,115.614,64.800,N,no
spare_g19,hold,HB1xp67_ASAP7_75t_R,115.452,65.610,FS,no
spare_g19,inv_a,INVx1_ASAP7_75t_R,113.724,64.800,N,no
spare_g19,inv_b,INVx1_ASAP7_75t_R,113.940,65.340,N,no
spare_g19,inv_c,INVx1_ASAP7_75t_R,113.724,65.610,FS,no
spare_g19,nand2,NAND2x1_ASAP7_75t_R,113.886,65.610,FS,no
spare_g19,nor2,NOR2x1_ASAP7_75t_R,113.562,65.880,N,no
spare_g19,nor3,NOR3x1_ASAP7_75t_R,114.264,65.610,FS,no
spare_g19,tie_high,TIEHIx1_ASAP7_75t_R,116.964,65.070,FS,no
spare_g19,tie_low_a,TIELOx1_ASAP7_75t_R,115.614,65.340,N,no
spare_g19,tie_low_b,TIELOx1_ASAP7_75t_R,116.424,65.610,FS,no
spare_g19,xor2,XOR2x2_ASAP7_75t_R,114.588,64.800,N,no
spare_g20,and2,AND2x2_ASAP7_75t_R,5.184,81.270,FS,no
spare_g20,and4,AND4x1_ASAP7_75t_R,5.616,81.810,FS,no
spare_g20,and5,AND5x1_ASAP7_75t_R,6.102,81.270,FS,no
spare_g20,ao21,AO21x1_ASAP7_75t_R,5.130,81.540,N,no
spare_g20,ao22,AO22x1_ASAP7_75t_R,5.130,81.810,FS,no
spare_g20,buf,BUFx4_ASAP7_75t_R,4.806,81.270,FS,no
spare_g20,flop_a,SDFHx1_ASAP7_75t_R,5.994,81.810,FS,no
spare_g20,flop_b,SDFHx1_ASAP7_75t_R,6.534,81.270,FS,no
spare_g20,hold,HB1xp67_ASAP7_75t_R,6.048,81.540,N,no
spare_g20,inv_a,INVx1_ASAP7_75t_R,4.644,81.270,FS,no
spare_g20,inv_b,INVx1_ASAP7_75t_R,4.644,81.540,N,no
spare_g20,inv_c,INVx1_ASAP7_75t_R,4.644,81.810,FS,no
spare_g20,nand2,NAND2x1_ASAP7_75t_R,4.806,81.540,N,no
spare_g20,nor2,NOR2x1_ASAP7_75t_R,4.806,81.810,FS,no
spare_g20,nor3,NOR3x1_ASAP7_75t_R,5.454,81.540,N,no
spare_g20,tie_high,TIEHIx1_ASAP7_75t_R,7.884,81.270,FS,no
spare_g20,tie_low_a,TIELOx1_ASAP7_75t_R,6.264,81.540,N,no
spare_g20,tie_low_b,TIELOx1_ASAP7_75t_R,7.344,81.810,FS,no
spare_g20,xor2,XOR2x2_ASAP7_75t_R,5.508,81.270,FS,no
spare_g21,and2,AND2x2_ASAP7_75t_R,21.762,74.790,FS,yes
spare_g21,and4,AND4x1_ASAP7_75t_R,21.924,75.600,N,yes
spare_g21,and5,AND5x1_ASAP7_75t_R,22.464,74.520,N,yes
spare_g21,ao21,AO21x1_ASAP7_75t_R,21.600,74.520,N,yes
spare_g21,ao22,AO22x1_ASAP7_75t_R,21.060,75.060,N,yes
spare_g21,buf,BUFx4_ASAP7_75t_R,20.358,75.060,N,no
spare_g21,flop_a,SDFHx1_ASAP7_75t_R,22.248,76.140,N,no
spare_g21,flop_b,SDFHx1_ASAP7_75t_R,23.598,76.140,N,no
spare_g21,hold,HB1xp67_ASAP7_75t_R,22.464,75.060,N,no
spare_g21,inv_a,INVx1_ASAP7_75t_R,20.952,74.520,N,yes
spare_g21,inv_b,INVx1_ASAP7_75t_R,20.520,74.790,FS,yes
spare_g21,inv_c,INVx1_ASAP7_75t_R,20.844,75.600,N,yes
spare_g21,nand2,NAND2x1_ASAP7_75t_R,20.736,75.060,N,no
spare_g21,nor2,NOR2x1_ASAP7_75t_R,21.006,75.600,N,yes
spare_g21,nor3,NOR3x1_ASAP7_75t_R,21.654,75.330,FS,yes
spare_g21,tie_high,TIEHIx1_ASAP7_75t_R,23.814,74.520,N,no
spare_g21,tie_low_a,TIELOx1_ASAP7_75t_R,22.680,75.060,N,no
spare_g21,tie_low_b,TIELOx1_ASAP7_75t_R,23.544,75.060,N,no
spare_g21,xor2,XOR2x2_ASAP7_75t_R,21.546,75.060,N,no
spare_g22,and2,AND2x2_ASAP7_75t_R,36.450,83.970,FS,yes
spare_g22,and4,AND4x1_ASAP7_75t_R,36.936,85.590,FS,yes
spare_g22,and5,AND5x1_ASAP7_75t_R,37.314,84.780,N,yes
spare_g22,ao21,AO21x1_ASAP7_75t_R,36.450,85.320,N,yes
spare_g22,ao22,AO22x1_ASAP7_75t_R,36.234,85.050,FS,yes
spare_g22,buf,BUFx4_ASAP7_75t_R,36.072,83.970,FS,no
spare_g22,flop_a,SDFHx1_ASAP7_75t_R,35.964,84.780,N,no
spare_g22,flop_b,SDFHx1_ASAP7_75t_R,37.314,85.050,FS,no
spare_g22,hold,HB1xp67_ASAP7_75t_R,37.368,85.320,N,no
spare_g22,inv_a,INVx1_ASAP7_75t_R,35.640,84.510,FS,yes
spare_g22,inv_b,INVx1_ASAP7_75t_R,35.964,85.320,N,yes
spare_g22,inv_c,INVx1_ASAP7_75t_R,35.478,84.510,FS,no
spare_g22,nand2,NAND2x1_ASAP7_75t_R,36.126,85.320,N,no
spare_g22,nor2,NOR2x1_ASAP7_75t_R,36.072,85.590,FS,yes
spare_g22,nor3,NOR3x1_ASAP7_75t_R,36.774,85.320,N,no
spare_g22,tie_high,TIEHIx1_ASAP7_75t_R,39.204,84.780,N,no
spare_g22,tie_low_a,TIELOx1_ASAP7_75t_R,38.070,84.780,N,no
spare_g22,tie_low_b,TIELOx1_ASAP7_75t_R,38.664,84.780,N,no
spare_g22,xor2,XOR2x2_ASAP7_75t_R,36.720,85.050,FS,no
spare_g23,and2,AND2x2_ASAP7_75t_R,62.370,85.050,FS,no
spare_g23,and4,AND4x1_ASAP7_75t_R,62.910,85.860,N,no
spare_g23,and5,AND5x1_ASAP7_75t_R,63.018,84.240,N,no
spare_g23,ao21,AO21x1_ASAP7_75t_R,63.558,84.780,N,no
spare_g23,ao22,AO22x1_ASAP7_75t_R,60.750,85.050,FS,no
spare_g23,buf,BUFx4_ASAP7_75t_R,62.208,84.510,FS,no
spare_g23,flop_a,SDFHx1_ASAP7_75t_R,62.370,85.590,FS,no
spare_g23,flop_b,SDFHx1_ASAP7_75t_R,64.638,83.970,FS,no
spare_g23,hold,HB1xp67_ASAP7_75t_R,63.774,85.320,N,no
spare_g23,inv_a,INVx1_ASAP7_75t_R,61.884,84.510,FS,no
spare_g23,inv_b,INVx1_ASAP7_75t_R,61.992,85.320,N,no
spare_g23,inv_c,INVx1_ASAP7_75t_R,61.182,84.240,N,no
spare_g23,nand2,NAND2x1_ASAP7_75t_R,62.046,85.050,FS,no
spare_g23,nor2,NOR2x1_ASAP7_75t_R,61.506,86.130,FS,no
spare_g23,nor3,NOR3x1_ASAP7_75t_R,60.156,85.050,FS,no
spare_g23,tie_high,TIEHIx1_ASAP7_75t_R,65.340,84.240,N,no
spare_g23,tie_low_a,TIELOx1_ASAP7_75t_R,63.990,85.320,N,no
spare_g23,tie_low_b,TIELOx1_ASAP7_75t_R,64.746,85.050,FS,no
spare_g23,xor2,XOR2x2_ASAP7_75t_R,63.396,84.510,FS,no
spare_g24,and2,AND2x2_ASAP7_75t_R,61.560,83.700,N,no
spare_g24,and4,AND4x1_ASAP7_75t_R,62.532,85.860,N,no
spare_g24,and5,AND5x1_ASAP7_75t_R,63.450,83.700,N,no
spare_g24,ao21,AO21x1_ASAP7_75t_R,62.208,85.860,N,no
spare_g24,ao22,AO22x1_ASAP7_75t_R,61.236,85.050,FS,no
spare_g24,buf,BUFx4_ASAP7_75t_R,61.992,83.970,FS,no
spare_g24,flop_a,SDFHx1_ASAP7_75t_R,61.668,84.240,N,no
spare_g24,flop_b,SDFHx1_ASAP7_75t_R,63.342,83.160,N,no
spare_g24,hold,HB1xp67_ASAP7_75t_R,63.720,85.590,FS,no
spare_g24,inv_a,INVx1_ASAP7_75t_R,61.830,83.970,FS,no
spare_g24,inv_b,INVx1_ASAP7_75t_R,61.668,85.590,FS,no
spare_g24,inv_c,INVx1_ASAP7_75t_R,60.858,84.240,N,no
spare_g24,nand2,NAND2x1_ASAP7_75t_R,61.722,85.050,FS,no
spare_g24,nor2,NOR2x1_ASAP7_75t_R,61.884,83.700,N,no
spare_g24,nor3,NOR3x1_ASAP7_75t_R,62.424,85.320,N,no
spare_g24,tie_high,TIEHIx1_ASAP7_75t_R,64.854,84.240,N,no
spare_g24,tie_low_a,TIELOx1_ASAP7_75t_R,64.584,85.050,FS,no
spare_g24,tie_low_b,TIELOx1_ASAP7_75t_R,64.908,85.050,FS,no
spare_g24,xor2,XOR2x2_ASAP7_75t_R,63.018,85.320,N,no
spare_g25,and2,AND2x2_ASAP7_75t_R,135.162,83.970,FS,no
spare_g25,and4,AND4x1_ASAP7_75t_R,136.620,84.780,N,no
spare_g25,and5,AND5x1_ASAP7_75t_R,137.322,83.970,FS,no
spare_g25,ao21,AO21x1_ASAP7_75t_R,136.998,83.970,FS,no
spare_g25,ao22,AO22x1_ASAP7_75t_R,136.134,84.780,N,no
spare_g25,buf,BUFx4_ASAP7_75t_R,135.756,84.510,FS,no
spare_g25,flop_a,SDFHx1_ASAP7_75t_R,136.998,84.780,N,no
spare_g25,flop_b,SDFHx1_ASAP7_75t_R,137.214,83.430,FS,no
spare_g25,hold,HB1xp67_ASAP7_75t_R,136.836,83.430,FS,no
spare_g25,inv_a,INVx1_ASAP7_75t_R,135.324,83.430,FS,no
spare_g25,inv_b,INVx1_ASAP7_75t_R,135.162,82.620,N,no
spare_g25,inv_c,INVx1_ASAP7_75t_R,135.648,84.780,N,no
spare_g25,nand2,NAND2x1_ASAP7_75t_R,135.810,84.780,N,no
spare_g25,nor2,NOR2x1_ASAP7_75t_R,135.864,85.050,FS,no
spare_g25,nor3,NOR3x1_ASAP7_75t_R,136.134,84.510,FS,no
spare_g25,tie_high,TIEHIx1_ASAP7_75t_R,138.564,83.430,FS,no
spare_g25,tie_low_a,TIELOx1_ASAP7_75t_R,137.322,83.700,N,no
spare_g25,tie_low_b,TIELOx1_ASAP7_75t_R,138.024,83.970,FS,no
spare_g25,xor2,XOR2x2_ASAP7_75t_R,135.648,83.160,N,no
spare_g26,and2,AND2x2_ASAP7_75t_R,2.268,93.960,N,no
spare_g26,and4,AND4x1_ASAP7_75t_R,2.592,95.040,N,no
spare_g26,and5,AND5x1_ASAP7_75t_R,2.862,94.230,FS,no
spare_g26,ao21,AO21x1_ASAP7_75t_R,2.268,94.500,N,no
spare_g26,ao22,AO22x1_ASAP7_75t_R,2.430,94.770,FS,no
spare_g26,buf,BUFx4_ASAP7_75t_R,2.592,93.960,N,no
spare_g26,flop_a,SDFHx1_ASAP7_75t_R,2.916,94.770,FS,no
spare_g26,flop_b,SDFHx1_ASAP7_75t_R,3.294,94.230,FS,no
spare_g26,hold,HB1xp67_ASAP7_75t_R,2.916,94.500,N,no
spare_g26,inv_a,INVx1_ASAP7_75t_R,2.268,93.690,FS,no
spare_g26,inv_b,INVx1_ASAP7_75t_R,2.268,94.770,FS,no
spare_g26,inv_c,INVx1_ASAP7_75t_R,2.268,95.310,FS,no
spare_g26,nand2,NAND2x1_ASAP7_75t_R,2.592,94.500,N,no
spare_g26,nor2,NOR2x1_ASAP7_75t_R,2.268,95.040,N,no
spare_g26,nor3,NOR3x1_ASAP7_75t_R,3.294,94.500,N,no
spare_g26,tie_high,TIEHIx1_ASAP7_75t_R,4.644,94.230,FS,no
spare_g26,tie_low_a,TIELOx1_ASAP7_75t_R,3.132,94.500,N,no
spare_g26,tie_low_b,TIELOx1_ASAP7_75t_R,4.266,94.770,FS,no
spare_g26,xor2,XOR2x2_ASAP7_75t_R,2.268,94.230,FS,no
spare_g27,and2,AND2x2_ASAP7_75t_R,34.290,90.180,N,no
spare_g27,and4,AND4x1_ASAP7_75t_R,34.776,90.450,FS,no
spare_g27,and5,AND5x1_ASAP7_75t_R,35.316,89.370,FS,no
spare_g27,ao21,AO21x1_ASAP7_75t_R,33.858,90.450,FS,no
spare_g27,ao22,AO22x1_ASAP7_75t_R,33.048,90.450,FS,no
spare_g27,buf,BUFx4_ASAP7_75t_R,33.912,90.180,N,no
spare_g27,flop_a,SDFHx1_ASAP7_75t_R,34.614,91.530,FS,no
spare_g27,flop_b,SDFHx1_ASAP7_75t_R,36.072,89.910,FS,no
spare_g27,hold,HB1xp67_ASAP7_75t_R,35.208,89.640,N,no
spare_g27,inv_a,INVx1_ASAP7_75t_R,33.858,89.910,FS,no
spare_g27,inv_b,INVx1_ASAP7_75t_R,33.696,90.450,FS,no
spare_g27,inv_c,INVx1_ASAP7_75t_R,33.534,90.450,FS,no
spare_g27,nand2,NAND2x1_ASAP7_75t_R,33.588,90.180,N,no
spare_g27,nor2,NOR2x1_ASAP7_75t_R,33.534,90.720,N,no
spare_g27,nor3,NOR3x1_ASAP7_75t_R,34.182,90.450,FS,no
spare_g27,tie_high,TIEHIx1_ASAP7_75t_R,37.044,89.640,N,no
spare_g27,tie_low_a,TIELOx1_ASAP7_75t_R,36.126,90.180,N,no
spare_g27,tie_low_b,TIELOx1_ASAP7_75t_R,36.396,90.450,FS,no
spare_g27,xor2,XOR2x2_ASAP7_75t_R,34.128,89.910,FS,no
spare_g28,and2,AND2x2_ASAP7_75t_R,40.824,89.640,N,no
spare_g28,and4,AND4x1_ASAP7_75t_R,41.256,90.990,FS,no
spare_g28,and5,AND5x1_ASAP7_75t_R,41.364,89.910,FS,no
spare_g28,ao21,AO21x1_ASAP7_75t_R,40.716,90.720,N,no
spare_g28,ao22,AO22x1_ASAP7_75t_R,40.608,90.450,FS,no
spare_g28,buf,BUFx4_ASAP7_75t_R,40.122,90.180,N,no
spare_g28,flop_a,SDFHx1_ASAP7_75t_R,41.202,89.640,N,no
spare_g28,flop_b,SDFHx1_ASAP7_75t_R,39.474,89.640,N,no
spare_g28,hold,HB1xp67_ASAP7_75t_R,42.606,90.180,N,no
spare_g28,inv_a,INVx1_ASAP7_75t_R,39.960,90.180,N,no
spare_g28,inv_b,INVx1_ASAP7_75t_R,40.122,90.450,FS,no
spare_g28,inv_c,INVx1_ASAP7_75t_R,40.230,90.720,N,no
spare_g28,nand2,NAND2x1_ASAP7_75t_R,40.284,90.450,FS,no
spare_g28,nor2,NOR2x1_ASAP7_75t_R,40.392,90.720,N,no
spare_g28,nor3,NOR3x1_ASAP7_75t_R,41.094,90.450,FS,no
spare_g28,tie_high,TIEHIx1_ASAP7_75t_R,43.740,89.910,FS,no
spare_g28,tie_low_a,TIELOx1_ASAP7_75t_R,42.444,90.180,N,no
spare_g28,tie_low_b,TIELOx1_ASAP7_75t_R,42.984,90.180,N,no
spare_g28,xor2,XOR2x2_ASAP7_75t_R,40.770,89.910,FS,no
spare_g29,and2,AND2x2_ASAP7_75t_R,169.128,91.800,N,no
spare_g29,and4,AND4x1_ASAP7_75t_R,169.506,92.880,N,no
spare_g29,and5,AND5x1_ASAP7_75t_R,170.262,91.800,N,no
spare_g29,ao21,AO21x1_ASAP7_75t_R,168.858,92.610,FS,no
spare_g29,ao22,AO22x1_ASAP7_75t_R,169.020,92.880,N,no
spare_g29,buf,BUFx4_ASAP7_75t_R,168.696,92.070,FS,no
spare_g29,flop_a,SDFHx1_ASAP7_75t_R,168.966,93.150,FS,no
spare_g29,flop_b,SDFHx1_ASAP7_75t_R,170.694,92.610,FS,no
spare_g29,hold,HB1xp67_ASAP7_75t_R,170.424,92.070,FS,no
spare_g29,inv_a,INVx1_ASAP7_75t_R,168.534,92.070,FS,no
spare_g29,inv_b,INVx1_ASAP7_75t_R,168.642,92.340,N,no
spare_g29,inv_c,INVx1_ASAP7_75t_R,168.696,92.610,FS,no
spare_g29,nand2,NAND2x1_ASAP7_75t_R,168.804,92.340,N,no
spare_g29,nor2,NOR2x1_ASAP7_75t_R,168.696,92.880,N,no
spare_g29,nor3,NOR3x1_ASAP7_75t_R,169.074,92.070,FS,no
spare_g29,tie_high,TIEHIx1_ASAP7_75t_R,171.666,92.340,N,no
spare_g29,tie_low_a,TIELOx1_ASAP7_75t_R,170.640,92.340,N,no
spare_g29,tie_low_b,TIELOx1_ASAP7_75t_R,171.504,92.340,N,no
spare_g29,xor2,XOR2x2_ASAP7_75t_R,169.830,92.070,FS,no
spare_g30,and2,AND2x2_ASAP7_75t_R,15.984,106.110,FS,no
spare_g30,and4,AND4x1_ASAP7_75t_R,16.416,106.650,FS,no
spare_g30,and5,AND5x1_ASAP7_75t_R,16.902,106.110,FS,no
spare_g30,ao21,AO21x1_ASAP7_75t_R,15.606,106.650,FS,no
spare_g30,ao22,AO22x1_ASAP7_75t_R,15.930,106.650,FS,no
spare_g30,buf,BUFx4_ASAP7_75t_R,15.606,106.110,FS,no
spare_g30,flop_a,SDFHx1_ASAP7_75t_R,16.794,106.650,FS,no
spare_g30,flop_b,SDFHx1_ASAP7_75t_R,17.334,106.110,FS,no
spare_g30,hold,HB1xp67_ASAP7_75t_R,16.848,106.380,N,no
spare_g30,inv_a,INVx1_ASAP7_75t_R,15.444,106.110,FS,no
spare_g30,inv_b,INVx1_ASAP7_75t_R,15.282,106.110,FS,no
spare_g30,inv_c,INVx1_ASAP7_75t_R,15.120,106.110,FS,no
spare_g30,nand2,NAND2x1_ASAP7_75t_R,15.822,106.380,N,no
spare_g30,nor2,NOR2x1_ASAP7_75t_R,15.282,106.650,FS,no
spare_g30,nor3,NOR3x1_ASAP7_75t_R,16.254,106.380,N,no
spare_g30,tie_high,TIEHIx1_ASAP7_75t_R,18.684,106.110,FS,no
spare_g30,tie_low_a,TIELOx1_ASAP7_75t_R,17.064,106.380,N,no
spare_g30,tie_low_b,TIELOx1_ASAP7_75t_R,18.144,106.650,FS,no
spare_g30,xor2,XOR2x2_ASAP7_75t_R,16.308,106.110,FS,no
spare_g31,and2,AND2x2_ASAP7_75t_R,63.558,111.780,N,no
spare_g31,and4,AND4x1_ASAP7_75t_R,63.990,113.400,N,no
spare_g31,and5,AND5x1_ASAP7_75t_R,64.206,111.780,N,no
spare_g31,ao21,AO21x1_ASAP7_75t_R,63.396,113.670,FS,no
spare_g31,ao22,AO22x1_ASAP7_75t_R,62.586,113.400,N,no
spare_g31,buf,BUFx4_ASAP7_75t_R,63.180,111.780,N,no
spare_g31,flop_a,SDFHx1_ASAP7_75t_R,62.586,112.320,N,no
spare_g31,flop_b,SDFHx1_ASAP7_75t_R,64.638,111.510,FS,no
spare_g31,hold,HB1xp67_ASAP7_75t_R,64.530,112.320,N,no
spare_g31,inv_a,INVx1_ASAP7_75t_R,62.856,112.590,FS,no
spare_g31,inv_b,INVx1_ASAP7_75t_R,63.342,112.590,FS,no
spare_g31,inv_c,INVx1_ASAP7_75t_R,62.910,113.670,FS,no
spare_g31,nand2,NAND2x1_ASAP7_75t_R,63.072,113.400,N,no
spare_g31,nor2,NOR2x1_ASAP7_75t_R,63.072,113.670,FS,no
spare_g31,nor3,NOR3x1_ASAP7_75t_R,63.396,113.400,N,no
spare_g31,tie_high,TIEHIx1_ASAP7_75t_R,66.204,112.050,FS,no
spare_g31,tie_low_a,TIELOx1_ASAP7_75t_R,64.584,113.400,N,no
spare_g31,tie_low_b,TIELOx1_ASAP7_75t_R,65.880,113.130,FS,no
spare_g31,xor2,XOR2x2_ASAP7_75t_R,63.936,112.320,N,no
spare_g32,and2,AND2x2_ASAP7_75t_R,87.264,106.380,N,no
spare_g32,and4,AND4x1_ASAP7_75t_R,87.696,106.920,N,no
spare_g32,and5,AND5x1_ASAP7_75t_R,88.182,106.380,N,no
spare_g32,ao21,AO21x1_ASAP7_75t_R,87.156,106.650,FS,no
spare_g32,ao22,AO22x1_ASAP7_75t_R,86.670,106.650,FS,no
spare_g32,buf,BUFx4_ASAP7_75t_R,86.886,106.380,N,no
spare_g32,flop_a,SDFHx1_ASAP7_75t_R,88.506,106.650,FS,no
spare_g32,flop_b,SDFHx1_ASAP7_75t_R,88.614,106.380,N,no
spare_g32,hold,HB1xp67_ASAP7_75t_R,88.128,106.650,FS,no
spare_g32,inv_a,INVx1_ASAP7_75t_R,86.400,106.380,N,no
spare_g32,inv_b,INVx1_ASAP7_75t_R,86.508,106.650,FS,no
spare_g32,inv_c,INVx1_ASAP7_75t_R,86.724,106.920,N,no
spare_g32,nand2,NAND2x1_ASAP7_75t_R,86.562,106.380,N,no
spare_g32,nor2,NOR2x1_ASAP7_75t_R,86.886,106.920,N,no
spare_g32,nor3,NOR3x1_ASAP7_75t_R,87.480,106.650,FS,no
spare_g32,tie_high,TIEHIx1_ASAP7_75t_R,90.018,106.110,FS,no
spare_g32,tie_low_a,TIELOx1_ASAP7_75t_R,88.344,106.650,FS,no
spare_g32,tie_low_b,TIELOx1_ASAP7_75t_R,89.424,106.920,N,no
spare_g32,xor2,XOR2x2_ASAP7_75t_R,87.588,106.380,N,no
spare_g33,and2,AND2x2_ASAP7_75t_R,95.904,108.000,N,no
spare_g33,and4,AND4x1_ASAP7_75t_R,96.336,109.080,N,no
spare_g33,and5,AND5x1_ASAP7_75t_R,96.822,108.000,N,no
spare_g33,ao21,AO21x1_ASAP7_75t_R,95.526,108.810,FS,no
spare_g33,ao22,AO22x1_ASAP7_75t_R,95.850,109.080,N,no
spare_g33,buf,BUFx4_ASAP7_75t_R,95.526,108.270,FS,no
spare_g33,flop_a,SDFHx1_ASAP7_75t_R,96.714,109.080,N,no
spare_g33,flop_b,SDFHx1_ASAP7_75t_R,97.416,108.270,FS,no
spare_g33,hold,HB1xp67_ASAP7_75t_R,97.038,108.270,FS,no
spare_g33,inv_a,INVx1_ASAP7_75t_R,95.364,108.270,FS,no
spare_g33,inv_b,INVx1_ASAP7_75t_R,95.148,108.540,N,no
spare_g33,inv_c,INVx1_ASAP7_75t_R,95.364,108.810,FS,no
spare_g33,nand2,NAND2x1_ASAP7_75t_R,95.310,108.540,N,no
spare_g33,nor2,NOR2x1_ASAP7_75t_R,95.526,109.080,N,no
spare_g33,nor3,NOR3x1_ASAP7_75t_R,95.850,108.810,FS,no
spare_g33,tie_high,TIEHIx1_ASAP7_75t_R,98.766,108.270,FS,no
spare_g33,tie_low_a,TIELOx1_ASAP7_75t_R,97.254,108.270,FS,no
spare_g33,tie_low_b,TIELOx1_ASAP7_75t_R,98.064,108.810,FS,no
spare_g33,xor2,XOR2x2_ASAP7_75t_R,96.444,108.270,FS,no
spare_g34,and2,AND2x2_ASAP7_75t_R,152.064,112.590,FS,no
spare_g34,and4,AND4x1_ASAP7_75t_R,152.496,113.130,FS,no
spare_g34,and5,AND5x1_ASAP7_75t_R,152.982,112.590,FS,no
spare_g34,ao21,AO21x1_ASAP7_75t_R,152.010,112.860,N,no
spare_g34,ao22,AO22x1_ASAP7_75t_R,152.010,113.130,FS,no
spare_g34,buf,BUFx4_ASAP7_75t_R,151.470,112.590,FS,no
spare_g34,flop_a,SDFHx1_ASAP7_75t_R,152.874,113.130,FS,no
spare_g34,flop_b,SDFHx1_ASAP7_75t_R,153.414,112.590,FS,no
spare_g34,hold,HB1xp67_ASAP7_75t_R,152.928,112.860,N,no
spare_g34,inv_a,INVx1_ASAP7_75t_R,151.308,112.590,FS,no
spare_g34,inv_b,INVx1_ASAP7_75t_R,151.524,112.860,N,no
spare_g34,inv_c,INVx1_ASAP7_75t_R,151.362,113.130,FS,no
spare_g34,nand2,NAND2x1_ASAP7_75t_R,151.686,112.860,N,no
spare_g34,nor2,NOR2x1_ASAP7_75t_R,151.524,113.130,FS,no
spare_g34,nor3,NOR3x1_ASAP7_75t_R,152.334,112.860,N,no
spare_g34,tie_high,TIEHIx1_ASAP7_75t_R,154.764,112.590,FS,no
spare_g34,tie_low_a,TIELOx1_ASAP7_75t_R,153.144,112.860,N,no
spare_g34,tie_low_b,TIELOx1_ASAP7_75t_R,154.224,113.130,FS,no
spare_g34,xor2,XOR2x2_ASAP7_75t_R,152.388,112.590,FS,no
spare_g35,and2,AND2x2_ASAP7_75t_R,9.504,115.830,FS,no
spare_g35,and4,AND4x1_ASAP7_75t_R,9.936,116.370,FS,no
spare_g35,and5,AND5x1_ASAP7_75t_R,10.422,115.830,FS,no
spare_g35,ao21,AO21x1_ASAP7_75t_R,9.450,116.100,N,no
spare_g35,ao22,AO22x1_ASAP7_75t_R,9.450,116.370,FS,no
spare_g35,buf,BUFx4_ASAP7_75t_R,9.126,115.830,FS,no
spare_g35,flop_a,SDFHx1_ASAP7_75t_R,10.314,116.370,FS,no
spare_g35,flop_b,SDFHx1_ASAP7_75t_R,10.854,115.830,FS,no
spare_g35,hold,HB1xp67_ASAP7_75t_R,10.368,116.100,N,no
spare_g35,inv_a,INVx1_ASAP7_75t_R,8.964,115.830,FS,no
spare_g35,inv_b,INVx1_ASAP7_75t_R,8.964,116.100,N,no
spare_g35,inv_c,INVx1_ASAP7_75t_R,8.964,116.370,FS,no
spare_g35,nand2,NAND2x1_ASAP7_75t_R,9.126,116.100,N,no
spare_g35,nor2,NOR2x1_ASAP7_75t_R,9.126,116.370,FS,no
spare_g35,nor3,NOR3x1_ASAP7_75t_R,9.774,116.100,N,no
spare_g35,tie_high,TIEHIx1_ASAP7_75t_R,12.204,115.830,FS,no
spare_g35,tie_low_a,TIELOx1_ASAP7_75t_R,10.584,116.100,N,no
spare_g35,tie_low_b,TIELOx1_ASAP7_75t_R,11.664,116.370,FS,no
spare_g35,xor2,XOR2x2_ASAP7_75t_R,9.828,115.830,FS,no
spare_g36,and2,AND2x2_ASAP7_75t_R,11.664,116.910,FS,no
spare_g36,and4,AND4x1_ASAP7_75t_R,12.096,117.450,FS,no
spare_g36,and5,AND5x1_ASAP7_75t_R,12.582,116.910,FS,no
spare_g36,ao21,AO21x1_ASAP7_75t_R,11.610,117.180,N,no
spare_g36,ao22,AO22x1_ASAP7_75t_R,11.610,117.450,FS,no
spare_g36,buf,BUFx4_ASAP7_75t_R,11.286,116.910,FS,no
spare_g36,flop_a,SDFHx1_ASAP7_75t_R,12.474,117.450,FS,no
spare_g36,flop_b,SDFHx1_ASAP7_75t_R,13.014,116.910,FS,no
spare_g36,hold,HB1xp67_ASAP7_75t_R,12.528,117.180,N,no
spare_g36,inv_a,INVx1_ASAP7_75t_R,11.124,116.910,FS,no
spare_g36,inv_b,INVx1_ASAP7_75t_R,11.124,117.180,N,no
spare_g36,inv_c,INVx1_ASAP7_75t_R,11.124,117.450,FS,no
spare_g36,nand2,NAND2x1_ASAP7_75t_R,11.286,117.180,N,no
spare_g36,nor2,NOR2x1_ASAP7_75t_R,11.286,117.450,FS,no
spare_g36,nor3,NOR3x1_ASAP7_75t_R,11.934,117.180,N,no
spare_g36,tie_high,TIEHIx1_ASAP7_75t_R,14.364,116.910,FS,no
spare_g36,tie_low_a,TIELOx1_ASAP7_75t_R,12.744,117.180,N,no
spare_g36,tie_low_b,TIELOx1_ASAP7_75t_R,13.824,117.450,FS,no
spare_g36,xor2,XOR2x2_ASAP7_75t_R,11.988,116.910,FS,no
spare_g37,and2,AND2x2_ASAP7_75t_R,139.104,117.450,FS,no
spare_g37,and4,AND4x1_ASAP7_75t_R,139.860,117.990,FS,no
spare_g37,and5,AND5x1_ASAP7_75t_R,140.508,117.720,N,no
spare_g37,ao21,AO21x1_ASAP7_75t_R,139.428,117.450,FS,no
spare_g37,ao22,AO22x1_ASAP7_75t_R,139.050,117.990,FS,no
spare_g37,buf,BUFx4_ASAP7_75t_R,138.726,117.450,FS,no
spare_g37,flop_a,SDFHx1_ASAP7_75t_R,140.454,117.990,FS,no
spare_g37,flop_b,SDFHx1_ASAP7_75t_R,141.966,117.990,FS,no
spare_g37,hold,HB1xp67_ASAP7_75t_R,140.238,117.990,FS,no
spare_g37,inv_a,INVx1_ASAP7_75t_R,138.078,117.720,N,no
spare_g37,inv_b,INVx1_ASAP7_75t_R,137.646,117.990,FS,no
spare_g37,inv_c,INVx1_ASAP7_75t_R,137.808,117.990,FS,no
spare_g37,nand2,NAND2x1_ASAP7_75t_R,138.402,117.450,FS,no
spare_g37,nor2,NOR2x1_ASAP7_75t_R,137.754,117.720,N,no
spare_g37,nor3,NOR3x1_ASAP7_75t_R,139.752,117.720,N,no
spare_g37,tie_high,TIEHIx1_ASAP7_75t_R,141.804,117.990,FS,no
spare_g37,tie_low_a,TIELOx1_ASAP7_75t_R,140.346,117.720,N,no
spare_g37,tie_low_b,TIELOx1_ASAP7_75t_R,141.264,117.720,N,no
spare_g37,xor2,XOR2x2_ASAP7_75t_R,138.456,117.990,FS,no
