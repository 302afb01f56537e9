// Small slice for the attribution tests.
module iqc_slice;
  iqc_fir_lane u_lane0 ();
endmodule
