package fakeregfile_64x64_activity;
  string  paths[$];
  longint read_edges[$];
  longint reads[$];
  longint write_edges[$];
  longint writes[$];

  // the words as written, keyed by instance index * 64 + address
  logic [63:0] contents[int];

  function automatic int enroll(input string path);
    paths.push_back(path);
    read_edges.push_back(0);
    reads.push_back(0);
    write_edges.push_back(0);
    writes.push_back(0);
    return paths.size() - 1;
  endfunction
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  // injected fault for the BIST runs: +stuck_macro=TEXT +stuck_bit=N +stuck_value=V.
  // TEXT is split at each '-' into parts, which must all occur in this instance's path, in order, once every
  // character that is not a letter or digit is removed from both, so that RTL and flattened netlist names
  // compare alike (the flattened netlist prefixes some instance names with u_).
  logic        stuck_enable;
  int unsigned stuck_bit;
  logic        stuck_value;

  function automatic string alnum_only(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9")) begin
        result = {result, string'(text[i])};
      end
    end
    return result;
  endfunction

  // the position after the first occurrence of part in text at or after start, or -1
  function automatic int find_after(input string text, input string part, input int start);
    if (part.len() == 0) begin
      return -1;
    end
    for (int i = start; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  function automatic bit path_matches(input string path, input string pattern);
    string text;
    string part;
    int position;
    text = alnum_only(path);
    part = "";
    position = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "-") begin
        position = find_after(text, alnum_only(part), position);
        if (position < 0) begin
          return 1'b0;
        end
        part = "";
      end else begin
        part = {part, string'(pattern[i])};
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string pattern;
    int value;
    stuck_enable = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck_macro=%s", pattern)) begin
      stuck_enable = path_matches($sformatf("%m"), pattern);
    end
    if ($value$plusargs("stuck_bit=%d", value)) begin
      stuck_bit = value;
    end
    if ($value$plusargs("stuck_value=%d", value)) begin
      stuck_value = value[0];
    end
  end

  // clock edges and enabled edges, which the bench holds against the reads and writes it expects
  int activity_index = -1;

  initial begin
    activity_index = fakeregfile_64x64_activity::enroll($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (activity_index >= 0) begin
      fakeregfile_64x64_activity::read_edges[activity_index]++;
      if (ren_in) begin
        fakeregfile_64x64_activity::reads[activity_index]++;
      end
    end
  end

  always @(posedge wclk) begin
    if (activity_index >= 0) begin
      fakeregfile_64x64_activity::write_edges[activity_index]++;
      if (wen_in) begin
        fakeregfile_64x64_activity::writes[activity_index]++;
        fakeregfile_64x64_activity::contents[activity_index * 64 + int'(waddr_in)] =
          (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck_enable) begin
        rdata_out[stuck_bit] <= stuck_value;
      end
    end
  end

endmodule
