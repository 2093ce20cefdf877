// =====================================================================
// unit_tb.sv
// Vector-driven testbench for one datapath unit
// =====================================================================

module unit_tb;

  localparam int IN_WIDTH  = 2560;
  localparam int OUT_WIDTH = 512;

  logic                  clk;
  logic                  rst_n;
  logic [IN_WIDTH-1:0]   stimulus;
  logic [OUT_WIDTH-1:0]  response;

  unit_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .stimulus (stimulus),
    .response (response)
  );

  // ------------------------------------------------------------------
  // Vectors: a latency line, then "stimulus expected mask" per cycle
  // ------------------------------------------------------------------

  logic [IN_WIDTH-1:0]  stimulus_list [$];
  logic [OUT_WIDTH-1:0] expected_list [$];
  logic [OUT_WIDTH-1:0] mask_list     [$];

  string                path;
  int                   file;
  int                   latency;
  int                   count;
  int                   errors;
  int                   checked;
  logic [IN_WIDTH-1:0]  stimulus_word;
  logic [OUT_WIDTH-1:0] expected_word;
  logic [OUT_WIDTH-1:0] mask_word;

  task automatic tick();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    clk      = 1'b0;
    rst_n    = 1'b0;
    stimulus = '0;
    errors   = 0;
    checked  = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "latency %d\n", latency) != 1) begin
      $fatal(1, "%s: no latency line", path);
    end
    while ($fscanf(file, "%h %h %h\n", stimulus_word, expected_word, mask_word) == 3) begin
      stimulus_list.push_back(stimulus_word);
      expected_list.push_back(expected_word);
      mask_list.push_back(mask_word);
    end
    if (!$feof(file)) begin
      $fatal(1, "%s: unparsed line after vector %0d", path, stimulus_list.size());
    end
    $fclose(file);
    count = stimulus_list.size();
    if (count == 0) begin
      $fatal(1, "%s: no vectors", path);
    end

    // Reset
    repeat (3) tick();
    rst_n = 1'b1;

    // Drive and compare
    for (int cycle = 0; cycle < count + latency; cycle++) begin
      // Hold the last stimulus while the pipeline drains
      stimulus = stimulus_list[(cycle < count) ? cycle : count - 1];
      #1;
      if (cycle >= latency) begin
        int index;
        index = cycle - latency;
        if (mask_list[index] != '0) begin
          checked++;
          if ((response & mask_list[index]) != (expected_list[index] & mask_list[index])) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH vector %0d: got %h expected %h mask %h", index,
                       response & mask_list[index], expected_list[index] & mask_list[index], mask_list[index]);
            end
          end
        end
      end
      #3;
      tick();
    end

    if (checked == 0) begin
      $fatal(1, "%s: nothing checked", path);
    end
    if (errors != 0) begin
      $display("FAIL %s: %0d of %0d vectors mismatch", path, errors, checked);
      $fatal(1, "mismatch");
    end
    $display("PASS %s: %0d vectors", path, checked);
    $finish;
  end

endmodule
