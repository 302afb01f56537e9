// Small top for the attribution tests.
module carpo_iqc;
  iqc_solver u_solver ();
  iqc_packet u_packet ();
  iqc_slice u_slice0 ();
endmodule
