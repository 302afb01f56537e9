module carpo_iqc(clk);
  SDFHx1_ASAP7_75t_R \u_solver.a$_DFF_P_  (
  );
  SDFHx1_ASAP7_75t_R \u_packet.b$_DFF_P_  (
  );
  INVx1_ASAP7_75t_R _100_ (
  );
endmodule
