module iqc_slice(clk);
  SDFHx1_ASAP7_75t_R \u_lane0.x$_DFF_P_  (
  );
  INVx1_ASAP7_75t_R _5_ (
  );
endmodule
