// ============================================================================
// cdc_tb.sv
// Register access crossing under short core resets
// ============================================================================

`timescale 1ps / 1ps

module cdc_tb;

  localparam int CORE_HALF   = 588;
  localparam int FABRIC_HALF = 1000;

  // Both clocks return to the same phase every 294 ns, so every case starts
  // from the same phase
  localparam longint PHASE_PERIOD = 294_000;

  // Reset start after the first launch, kept off both clocks' edges
  localparam int START_FIRST  = 50;
  localparam int START_STEP   = 100;
  localparam int START_POINTS = 201;

  localparam int ACCESSES = 10;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        fabric_clk     = 1'b0;
  logic        fabric_reset_n = 1'b0;
  logic        launch         = 1'b0;
  logic [4:0]  launch_index   = '0;
  logic        launch_write   = 1'b0;
  logic [31:0] launch_wdata   = '0;
  logic        done;
  logic [31:0] done_rdata;

  logic        core_clk       = 1'b0;
  logic        core_reset_n;
  logic        core_access;
  logic [4:0]  core_index;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  bre_cdc dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #FABRIC_HALF fabric_clk = ~fabric_clk;

  // The core reset comes from a flop, as top_reset_n does in the engine. A
  // nonblocking write from a task at the clock edge races the crossing's
  // flops in Verilator, so tasks only set the cycle count between edges.
  int core_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_reset_n <= core_reset_cycles == 0;
    if (core_reset_cycles > 0) begin
      core_reset_cycles <= core_reset_cycles - 1;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // ==========================================================================
  // Core registers
  // ==========================================================================

  function automatic logic [31:0] register_value(input logic [4:0] index);
    return 32'hC0DE_0000 | (32'(index) << 8) | 32'(~index);
  endfunction

  assign core_rdata = register_value(core_index);

  int performed [32];

  always @(posedge core_clk) begin
    if (core_access) begin
      performed[core_index]++;
    end
  end

  // ==========================================================================
  // Fabric slave
  // ==========================================================================

  // Launch falls at done and rises one cycle later, as in the slave with a
  // master that overlaps each address phase with the last data phase
  bit streaming = 1'b0;
  int issued    = 0;
  int completed = 0;
  int misread   = -1;

  always @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      launch <= 1'b0;
    end else if (launch) begin
      if (done) begin
        if (done_rdata != register_value(launch_index) && misread < 0) begin
          misread = completed;
        end
        completed++;
        launch <= 1'b0;
      end
    end else if (streaming && issued < ACCESSES) begin
      launch       <= 1'b1;
      launch_index <= 5'(issued + 1);
      issued++;
    end
  end

  // ==========================================================================
  // One case
  // ==========================================================================

  task automatic run_case(input int cycles, input int point, output bit case_failed, output string reason);

    // Both resets, then the crossing settles
    #(PHASE_PERIOD - $time % PHASE_PERIOD + FABRIC_HALF / 2);
    streaming         = 1'b0;
    fabric_reset_n    = 1'b0;
    core_reset_cycles = 8;
    issued            = 0;
    completed         = 0;
    misread           = -1;
    for (int index = 0; index < 32; index++) begin
      performed[index] = 0;
    end
    #10_000;
    fabric_reset_n = 1'b1;
    #20_000;

    // Stream with a core reset synchronous to core_clk
    streaming = 1'b1;
    fork
      begin
        @(posedge fabric_clk);
        #(START_FIRST + START_STEP * point);
        core_reset_cycles = cycles;
      end
      begin
        fork
          wait (completed == ACCESSES);
          #200_000;
        join_any
        disable fork;
      end
    join
    #20_000;
    streaming = 1'b0;

    // Verdict
    case_failed = 1'b0;
    reason      = "";
    if (completed != ACCESSES) begin
      case_failed = 1'b1;
      reason      = $sformatf("%0d of %0d accesses completed", completed, ACCESSES);
    end else if (misread >= 0) begin
      case_failed = 1'b1;
      reason      = $sformatf("access %0d returned another index's data", misread);
    end
    for (int index = 0; index < 32; index++) begin
      if (performed[index] != int'(index >= 1 && index <= ACCESSES) && !case_failed) begin
        case_failed = 1'b1;
        reason      = $sformatf("index %0d performed %0d times", index, performed[index]);
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int    lengths [5] = '{2, 3, 4, 6, 10};
  int    failures;
  int    misreads;
  bit    case_failed;
  string reason;

  initial begin

    // Stream without a reset
    run_case(0, 0, case_failed, reason);
    if (case_failed) begin
      $display("      %s", reason);
    end
    check(!case_failed, "back-to-back reads without a reset");

    // Core reset at every start time
    foreach (lengths[length]) begin
      failures = 0;
      misreads = 0;
      for (int point = 0; point < START_POINTS; point++) begin
        run_case(lengths[length], point, case_failed, reason);
        if (case_failed && failures < 2) begin
          $display("      reset at %0d ps: %s", START_FIRST + START_STEP * point, reason);
        end
        failures += int'(case_failed);
        misreads += int'(misread >= 0);
      end
      check(failures == 0, $sformatf("core reset of %0d cycles, %0d of %0d start times fail, %0d with another index's data",
                                     lengths[length], failures, START_POINTS, misreads));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
