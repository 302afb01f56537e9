set "::so::activity(u_solver.a\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_solver.a\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_packet.b\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_packet.b\$_DFF_P_.QN)" {0 0}
