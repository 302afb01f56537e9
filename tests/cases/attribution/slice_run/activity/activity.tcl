set "::so::activity(u_lane0.x\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_lane0.x\$_DFF_P_.QN)" {0 0}
