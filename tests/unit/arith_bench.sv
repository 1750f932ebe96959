// Streams one vector file through one arithmetic unit and checks every result bit-exact.
module arith_bench;

  parameter string UNIT = "fma2";

  localparam int LATENCY = UNIT == "fma2"    ? 4
                         : UNIT == "fadd"    ? 3
                         : UNIT == "fmul"    ? 3
                         : UNIT == "recip"   ? 4
                         : UNIT == "f20_fms" ? 4
                         : UNIT == "f20_mul" ? 2
                         : 0;
  localparam int OPERANDS = UNIT == "fma2" ? 4
                          : UNIT == "f20_fms" ? 3
                          : UNIT == "recip" || UNIT == "cvt20" ? 1
                          : 2;
  localparam int MAX_VECTORS = 65536;

  logic                    clk = 1'b0;
  logic [OPERANDS-1:0][31:0] operand = '0;
  logic [31:0]             result;

  // DEVICE UNDER TEST
  if (UNIT == "fma2") begin : g_fma2
    tcu_fma2 u_dut (.clk, .a(operand[0]), .b(operand[1]), .c(operand[2]), .d(operand[3]), .result);
  end else if (UNIT == "fadd") begin : g_fadd
    tcu_fadd u_dut (.clk, .a(operand[0]), .b(operand[1]), .result);
  end else if (UNIT == "fmul") begin : g_fmul
    tcu_fmul u_dut (.clk, .a(operand[0]), .b(operand[1]), .result);
  end else if (UNIT == "recip") begin : g_recip
    tcu_recip u_dut (.clk, .q(operand[0]), .result);
  end else if (UNIT == "cvt20") begin : g_cvt20
    assign result[31:20] = '0;
    tcu_cvt20 u_dut (.value(operand[0]), .result(result[19:0]));
  end else if (UNIT == "f20_fms") begin : g_f20_fms
    assign result[31:20] = '0;
    tcu_f20_fms u_dut (.clk, .a(operand[0][19:0]), .b(operand[1][19:0]), .c(operand[2][19:0]),
                       .result(result[19:0]));
  end else begin : g_f20_mul
    assign result[31:20] = '0;
    tcu_f20_mul u_dut (.clk, .a(operand[0][19:0]), .b(operand[1][19:0]), .result(result[19:0]));
  end

  // VECTORS
  logic [OPERANDS-1:0][31:0] vectors [MAX_VECTORS];
  logic [31:0]               expected [MAX_VECTORS];
  int                        count = 0;

  task automatic load(input string path);
    int    file;
    int    fields;
    string line;
    string token;
    logic [31:0] word [6];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "%s: cannot open %s", UNIT, path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = 0;
      token = "";
      for (int index = 0; index <= line.len(); index++) begin
        if (index == line.len() || line[index] == " " || line[index] == "\n") begin
          if (token.len() > 0) begin
            if (fields == 6 || $sscanf(token, "%h", word[fields]) != 1) begin
              $fatal(1, "%s: unparsed line %0d: %s", UNIT, count + 1, line);
            end
            fields++;
            token = "";
          end
        end else begin
          token = {token, line.substr(index, index)};
        end
      end
      if (fields != OPERANDS + 1) $fatal(1, "%s: unparsed line %0d: %s", UNIT, count + 1, line);
      if (count == MAX_VECTORS) $fatal(1, "%s: more than %0d vectors", UNIT, MAX_VECTORS);
      for (int index = 0; index < OPERANDS; index++) vectors[count][index] = word[index];
      expected[count] = word[OPERANDS];
      count++;
    end
    $fclose(file);
    if (count == 0) $fatal(1, "%s: no vectors in %s", UNIT, path);
  endtask

  // STREAM AND CHECK
  // One vector goes in after every falling edge; the result of vector k is read
  // LATENCY cycles later, just before vector k + LATENCY goes in.
  initial begin
    string path;
    int    passed = 0;
    int    failed = 0;
    if (!$value$plusargs("vectors=%s", path)) path = {"tests/cases/arith_", UNIT, ".hex"};
    load(path);
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      #1 clk = 1'b0;
      if (LATENCY > 0 && cycle >= LATENCY) check(cycle - LATENCY, passed, failed);
      if (cycle < count) operand = vectors[cycle];
      #1;
      if (LATENCY == 0) check(cycle, passed, failed);
      clk = 1'b1;
    end
    $display("%s: %0d vectors, %0d passed, %0d failed", UNIT, count, passed, failed);
    if (failed != 0 || passed != count) $fatal(1, "%s: FAIL", UNIT);
    $display("%s: PASS", UNIT);
    $finish;
  end

  task automatic check(input int index, inout int passed, inout int failed);
    if (result === expected[index]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("%s: vector %0d operands %h expected %h got %h", UNIT, index + 1,
                 vectors[index], expected[index], result);
      end
    end
  endtask

endmodule
