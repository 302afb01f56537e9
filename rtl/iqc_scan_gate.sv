// Scan input gate that holds a chain's entry low outside shifting.
module iqc_scan_gate (
  input  logic scan_in,
  input  logic scan_en,
  output logic scan_out
);

  // A kit cell by name, so that the layout flow can stitch the top's own
  // chain in ahead of it.
  AND2x2_ASAP7_75t_R u_cell (
    .A (scan_in),
    .B (scan_en),
    .Y (scan_out)
  );

endmodule
