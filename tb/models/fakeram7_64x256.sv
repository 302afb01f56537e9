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

  int         stuck_addr = STUCK_ADDR;
  int         stuck_bit = STUCK_BIT;
  bit         stuck_value = STUCK_VALUE;
  int         open_row = OPEN_ROW;
  int         open_bit = OPEN_BIT;
  int         fault_read = FAULT_READ;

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

  // FAULT FROM THE COMMAND LINE
  // +sram_fault=SUFFIX:KIND:ROW:BIT[,...] overrides the parameters of the
  // instance whose path ends in SUFFIX. KIND is stuck0, stuck1, open, or
  // late, for which ROW is the read number that returns bit 0 inverted. Paths
  // are compared without escapes and with '/' read as '.', so that flattened
  // netlists match as well.
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] == "/")
        result = {result, "."};
      else if (path[k] != "\\" && path[k] != " ")
        result = {result, string'(path[k])};
    end
    return result;
  endfunction

  // A netlist may prefix a flattened instance name (u_u_sram0 for u_sram0),
  // so each name of the suffix also matches a name that ends in _NAME.
  function automatic bit same_name(input string name, input string wanted);
    int start;
    if (name == wanted)
      return 1;
    start = name.len() - wanted.len();
    if (start < 1)
      return 0;
    return name.substr(start, name.len() - 1) == wanted && name[start - 1] == "_";
  endfunction

  function automatic bit ends_with(input string path, input string suffix);
    string names [$];
    string wanted [$];
    string piece;
    piece = "";
    for (int k = 0; k <= path.len(); k++) begin
      if (k == path.len() || path[k] == ".") begin
        names.push_back(piece);
        piece = "";
      end else
        piece = {piece, string'(path[k])};
    end
    for (int k = 0; k <= suffix.len(); k++) begin
      if (k == suffix.len() || suffix[k] == ".") begin
        wanted.push_back(piece);
        piece = "";
      end else
        piece = {piece, string'(suffix[k])};
    end
    if (suffix.len() == 0 || wanted.size() > names.size())
      return 0;
    for (int k = 1; k <= wanted.size(); k++) begin
      if (!same_name(names[names.size() - k], wanted[wanted.size() - k]))
        return 0;
    end
    return 1;
  endfunction

  task automatic apply_fault(input string path, input string text);
    string fields [$];
    string piece;
    int row;
    int column;
    piece = "";
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == ":") begin
        fields.push_back(piece);
        piece = "";
      end else
        piece = {piece, string'(text[k])};
    end
    fields.push_back(piece);
    if (fields.size() != 4) begin
      $display("ERROR: SRAM fault '%s' is not SUFFIX:KIND:ROW:BIT", text);
      return;
    end
    if (!ends_with(plain_path(path), plain_path(fields[0])))
      return;
    row = fields[2].atoi();
    column = fields[3].atoi();
    case (fields[1])
      "stuck0", "stuck1": begin
        stuck_addr = row;
        stuck_bit = column;
        stuck_value = fields[1] == "stuck1";
      end
      "open": begin
        open_row = row;
        open_bit = column;
      end
      "late":
        fault_read = row;
      default:
        $display("ERROR: SRAM fault kind '%s' unknown", fields[1]);
    endcase
    $display("SRAM fault %s row %0d bit %0d in %s", fields[1], row, column, path);
  endtask

  // The path is taken at module level, because %m in a task or in a block
  // with declarations names that scope instead.
  string path = $sformatf("%m");

  initial begin
    string text;
    string piece;
    if ($value$plusargs("sram_fault=%s", text)) begin
      piece = "";
      for (int k = 0; k <= text.len(); k++) begin
        if (k == text.len() || text[k] == ",") begin
          apply_fault(path, piece);
          piece = "";
        end else
          piece = {piece, string'(text[k])};
      end
    end
  end

  // DECODER OPEN
  // The open row keeps its word line up when the next access goes to the
  // row one address bit away, so a write there also lands in the open row
  // (see "Targeting SoC address decoder faults using functional patterns",
  // section "What ASOF Faults?").
  assign open_hit = (open_row >= 0) && last_valid && (last_addr == open_row[5:0])
                    && (addr_in == (open_row[5:0] ^ (6'd1 << open_bit)));

  // READ FAULTS
  assign stuck_hit = (stuck_addr >= 0) && (addr_in == stuck_addr[5:0]);
  assign late_hit = (fault_read > 0) && (read_count + 32'd1 == fault_read);
  assign stored = memory[addr_in];
  assign stuck_word = stuck_hit ? ((stored & ~(256'd1 << stuck_bit)) | ({255'd0, stuck_value} << stuck_bit)) : stored;
  assign late_word = late_hit ? (stuck_word ^ 256'd1) : stuck_word;

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      last_addr <= addr_in;
      last_valid <= 1'b1;
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (open_hit) begin
          memory[open_row[5:0]] <= wd_in;
        end
      end else begin
        rd_out <= late_word;
        read_count <= read_count + 32'd1;
      end
    end
  end

endmodule
