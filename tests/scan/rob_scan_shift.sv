`timescale 1ps/100fs

module rob_scan_shift #(
  parameter int CHAINS = 16,
  parameter int MARGIN = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int inverted [CHAINS];
  int out_index [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  int longest;
  int faults;

  // chain table: scan input, scan output, flops, inversion (0 or 1), one chain a line
  task automatic read_table();
    string path;
    int file;
    int fields;
    int index;
    int out;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift: cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, out, flops, parity);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || index < 0 || index >= CHAINS || out < 0 || out >= CHAINS || flops < 1) begin
        $fatal(1, "FAIL scan shift: bad line in %s (chain %0d)", path, index);
      end
      listed[index] = 1'b1;
      out_index[index] = out;
      length[index] = flops;
      inverted[index] = parity;
    end
    $fclose(file);
  endtask

  initial begin
    scan_in = 'x;
    faults = 0;
    longest = 0;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL scan shift: chain %0d is not in the chain table", chain);
        faults++;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A bit driven before shift edge n must leave the chain before edge n + length, and the
    // output must stay unknown until then, so the length is proved exactly.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        if (!listed[chain]) continue;
        seen = scan_out[out_index[chain]];
        if (cycle < length[chain]) begin
          if (!$isunknown(seen)) begin
            early[chain]++;
          end
        end else if (seen !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
          mismatches[chain]++;
          if (mismatches[chain] == 1) begin
            $display("FAIL scan shift: chain %0d gives %b in cycle %0d, %b expected", chain, seen, cycle,
                     pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);
          end
        end else begin
          compared[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (early[chain] > 0) begin
        $display("FAIL scan shift: chain %0d gives known values %0d times before %0d shifts", chain, early[chain],
                 length[chain]);
        faults++;
      end
      if (mismatches[chain] > 0 || compared[chain] < MARGIN) begin
        $display("FAIL scan shift: chain %0d, %0d of %0d bits wrong", chain, mismatches[chain],
                 mismatches[chain] + compared[chain]);
        faults++;
      end else begin
        $display("ok   scan shift: chain %0d, %0d flops, %0d bits out as expected", chain, length[chain],
                 compared[chain]);
      end
    end
    if (faults == 0) begin
      $display("PASS scan shift: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $error("FAIL scan shift: %0d faults", faults);
    end
    $finish;
  end

endmodule
