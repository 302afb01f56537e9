// Behavioural model of the 64 x 256 SRAM macro with optional injected faults.
module fakeram7_64x256 #(
  parameter int STUCK_ADDR  = -1,     // word of a stuck-at cell, -1 for none
  parameter int STUCK_BIT   = 0,
  parameter bit STUCK_VALUE = 1'b0,
  parameter int OPEN_ROW    = -1,     // row with a decoder open, -1 for none
  parameter int OPEN_BIT    = 0,      // address bit of the open input
  parameter int FAULT_READ  = -1      // read number (from 1) returned with bit 0 inverted
) (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];
  reg [5:0]   last_addr;
  reg         last_valid;
  reg [31:0]  read_count;

  wire        open_hit;
  wire        stuck_hit;
  wire        late_hit;
  wire [255:0] stored;
  wire [255:0] stuck_word;
  wire [255:0] late_word;

  // POWER-UP STATE
  initial begin
    last_valid = 1'b0;
    read_count = 32'd0;
  end

  // DECODER OPEN
  // The open row keeps its word line up when the next access goes to the
  // row one address bit away, so a write there also lands in the open row
  // (see "Targeting SoC address decoder faults using functional patterns",
  // section "What ASOF Faults?").
  assign open_hit = (OPEN_ROW >= 0) && last_valid && (last_addr == OPEN_ROW[5:0])
                    && (addr_in == (OPEN_ROW[5:0] ^ (6'd1 << OPEN_BIT)));

  // READ FAULTS
  assign stuck_hit = (STUCK_ADDR >= 0) && (addr_in == STUCK_ADDR[5:0]);
  assign late_hit = (FAULT_READ > 0) && (read_count + 32'd1 == FAULT_READ);
  assign stored = memory[addr_in];
  assign stuck_word = stuck_hit ? ((stored & ~(256'd1 << STUCK_BIT)) | ({255'd0, STUCK_VALUE} << STUCK_BIT)) : stored;
  assign late_word = late_hit ? (stuck_word ^ 256'd1) : stuck_word;

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      last_addr <= addr_in;
      last_valid <= 1'b1;
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (open_hit) begin
          memory[OPEN_ROW[5:0]] <= wd_in;
        end
      end else begin
        rd_out <= late_word;
        read_count <= read_count + 32'd1;
      end
    end
  end

endmodule
