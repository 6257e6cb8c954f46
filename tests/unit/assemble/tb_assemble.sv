// Assembly unit testbench

module tb_assemble;

  localparam int N = 48;
  localparam int GROUPS = (N + 5) / 6;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus
  logic           asm_valid = 1'b0;
  logic           asm_flag = 1'b0;
  logic           asm_fallback = 1'b0;
  logic [255:0]   asm_peeled_x = '0;
  logic [255:0]   asm_peeled_z = '0;
  logic [N-1:0]   asm_hit = '0;
  logic [N*9-1:0] asm_qubit = '0;
  logic [1:0]     asm_slot = '0;
  logic [3:0]     asm_patch = '0;
  logic           pf_ready = 1'b1;
  logic           corr_req = 1'b0;
  logic           corr_basis = 1'b0;
  logic [5:0]     corr_addr = '0;

  // Responses
  logic           pf_valid;
  logic [63:0]    pf_data;
  logic [3:0]     pf_patch;
  logic           pf_basis;
  logic           pf_last;
  logic           pf_flag;
  logic           slot_release;
  logic [1:0]     release_slot;
  logic [3:0]     release_patch;
  logic [31:0]    count_decodes;
  logic [31:0]    count_fallbacks;
  logic [31:0]    count_flagged;
  logic           corr_ack;
  logic [255:0]   corr_rdata;

  bodkin_assemble #(
    .ELIM_ROWS (N)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .asm_valid       (asm_valid),
    .asm_flag        (asm_flag),
    .asm_fallback    (asm_fallback),
    .asm_peeled_x    (asm_peeled_x),
    .asm_peeled_z    (asm_peeled_z),
    .asm_hit         (asm_hit),
    .asm_qubit       (asm_qubit),
    .asm_slot        (asm_slot),
    .asm_patch       (asm_patch),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_data         (pf_data),
    .pf_patch        (pf_patch),
    .pf_basis        (pf_basis),
    .pf_last         (pf_last),
    .pf_flag         (pf_flag),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .release_patch   (release_patch),
    .count_decodes   (count_decodes),
    .count_fallbacks (count_fallbacks),
    .count_flagged   (count_flagged),
    .corr_req        (corr_req),
    .corr_basis      (corr_basis),
    .corr_addr       (corr_addr),
    .corr_ack        (corr_ack),
    .corr_rdata      (corr_rdata)
  );

  // A lone counter, to carry across the halves in a short run
  logic        counter_increment = 1'b0;
  logic [31:0] counter_count;
  logic [31:0] counter_model = '0;

  bodkin_assemble_counter counter (
    .clk       (clk),
    .reset     (reset),
    .increment (counter_increment),
    .count     (counter_count)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [255:0] got, input logic [255:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s: got %0h, expected %0h", cycle, what, got, expected);
      end
    end
  endtask

  // Progress
  string phase = "reset";

  function automatic void begin_phase(input string name);
    phase = name;
    $display("assemble: %s (cycle %0d, %0d checks passed)", name, cycle, passed);
  endfunction

  // Decodes sent and their expected output
  typedef struct {
    logic [255:0] correction_x;
    logic [255:0] correction_z;
    logic         flag;
    logic         fallback;
    logic [1:0]   slot;
    logic [3:0]   patch;
    int           asm_cycle;
    int           first_x;
    int           first_z;
    bit           contiguous;
  } decode_t;

  decode_t expected [$];
  decode_t delivered [$];
  int      decodes_sent = 0;

  // Entries in flight, and the macro words that the test knows
  bit           entry_busy [64];
  bit           entry_known [64];
  logic [255:0] known_x [64];
  logic [255:0] known_z [64];

  // Output checker
  int           beat_index = 0;
  int           stream_start = 0;
  int           transfers = 0;
  int           model_decodes = 0;
  int           model_fallbacks = 0;
  int           model_flagged = 0;
  bit           release_due = 1'b0;
  bit           count_due = 1'b0;
  logic [5:0]   release_entry;
  bit           held = 1'b0;
  logic [71:0]  held_outputs;

  always @(posedge clk) begin
    if (!reset) begin
      // Outputs hold while the beat waits
      if (held) begin
        check("pf_valid held until the transfer", 256'(pf_valid), 256'd1);
        check("pf outputs held until the transfer", 256'({pf_data, pf_patch, pf_basis, pf_last, pf_flag}), 256'(held_outputs));
      end
      held = pf_valid & ~pf_ready;
      held_outputs = {pf_data, pf_patch, pf_basis, pf_last, pf_flag};

      // Counters one cycle after the release
      if (count_due) begin
        check("decode count", 256'(count_decodes), 256'(model_decodes));
        check("fallback count", 256'(count_fallbacks), 256'(model_fallbacks));
        check("flagged count", 256'(count_flagged), 256'(model_flagged));
      end
      count_due = release_due && slot_release;

      // Slot release one cycle after the Z basis's last transfer
      check("slot_release only after a Z last beat", 256'(slot_release), 256'(release_due));
      if (release_due && slot_release) begin
        check("released slot and patch", 256'({release_slot, release_patch}), 256'(release_entry));
        entry_busy[release_entry] = 1'b0;
      end
      release_due = 1'b0;

      if (pf_valid && pf_ready) begin
        transfers++;
        check("transfer belongs to a decode", 256'(expected.size() != 0), 256'd1);
        if (expected.size() != 0) begin
          decode_t want;
          logic [255:0] word;
          int beat;
          want = expected[0];
          beat = beat_index % 4;
          word = (beat_index < 4) ? want.correction_x : want.correction_z;
          check("pf_data", 256'(pf_data), 256'(word[beat*64 +: 64]));
          check("pf_patch", 256'(pf_patch), 256'(want.patch));
          check("pf_basis", 256'(pf_basis), 256'(beat_index >= 4));
          check("pf_last", 256'(pf_last), 256'(beat == 3));
          check("pf_flag", 256'(pf_flag), 256'(want.flag));
          if (beat_index == 0) begin
            expected[0].first_x = cycle;
            stream_start = cycle;
            entry_known[{want.slot, want.patch}] = 1'b1;
            known_x[{want.slot, want.patch}] = want.correction_x;
            known_z[{want.slot, want.patch}] = want.correction_z;
          end
          if (beat_index == 4) begin
            expected[0].first_z = cycle;
          end
          beat_index++;
          if (beat_index == 8) begin
            expected[0].contiguous = (cycle - stream_start == 7);
            delivered.push_back(expected.pop_front());
            beat_index = 0;
            release_due = 1'b1;
            release_entry = {want.slot, want.patch};
            model_decodes++;
            model_fallbacks += int'(want.fallback);
            model_flagged += int'(want.flag);
          end
        end
      end
    end
  end

  // Register-port model: correction reads of words the test knows
  bit  reads_on = 1'b0;
  int  read_gap = 20;
  int  reads_done = 0;
  int  read_start = 0;
  int  longest_read = 0;
  logic [255:0] read_expected;

  always @(posedge clk) begin
    if (!reset && corr_ack) begin
      reads_done++;
      check("correction read data", corr_rdata, read_expected);
      check("correction read acknowledged only while requested", 256'(corr_req), 256'd1);
      if (cycle - read_start > longest_read) begin
        longest_read = cycle - read_start;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (reads_on && !reset) begin
        int entry;
        int tries;
        repeat ($urandom_range(0, read_gap)) begin
          @(negedge clk);
        end
        entry = $urandom_range(0, 63);
        tries = 0;
        while (!entry_known[entry] && tries < 64) begin
          entry = (entry + 1) % 64;
          tries++;
        end
        if (entry_known[entry] && reads_on) begin
          corr_basis = 1'($urandom());
          corr_addr = 6'(entry);
          read_expected = corr_basis ? known_z[entry] : known_x[entry];
          corr_req = 1'b1;
          read_start = cycle;
          while (!corr_ack) begin
            @(negedge clk);
          end
          @(negedge clk);
          corr_req = 1'b0;
        end
      end
    end
  end

  // Frame-tracker model
  int ready_percent = 100;

  always @(negedge clk) begin
    pf_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  // Send one result of the array. The stage takes a result every GROUPS
  // cycles and buffers one, which the array's pass length guarantees.
  int capture_free = 0;
  int last_take = -100;

  task automatic send_decode(input int flag_percent, input int hits);
    decode_t      decode;
    int           entry;
    int           take;
    logic [N-1:0] hit;
    logic [N*9-1:0] qubit;

    // Wait for a free entry and for the capture register
    entry = $urandom_range(0, 63);
    while (entry_busy[entry]) begin
      entry = (entry + 1) % 64;
      if (entry == 0) begin
        @(negedge clk);
      end
    end
    while (cycle < capture_free) begin
      @(negedge clk);
    end
    entry_busy[entry] = 1'b1;
    entry_known[entry] = 1'b0;

    // Random rows
    hit = '0;
    for (int row = 0; row < hits; row++) begin
      hit[$urandom_range(0, N - 1)] = 1'b1;
    end
    for (int row = 0; row < N; row++) begin
      qubit[row*9 +: 9] = 9'($urandom());
    end
    asm_flag     = ($urandom_range(1, 100) <= flag_percent);
    asm_fallback = 1'($urandom());
    asm_peeled_x = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    asm_peeled_z = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    asm_hit      = hit;
    asm_qubit    = qubit;
    {asm_slot, asm_patch} = 6'(entry);
    asm_valid    = 1'b1;

    // Expected corrections
    decode.correction_x = asm_peeled_x;
    decode.correction_z = asm_peeled_z;
    for (int row = 0; row < N; row++) begin
      if (hit[row]) begin
        if (qubit[row*9+8]) begin
          decode.correction_z[qubit[row*9 +: 8]] = 1'b1;
        end else begin
          decode.correction_x[qubit[row*9 +: 8]] = 1'b1;
        end
      end
    end
    if (asm_flag) begin
      decode.correction_x = '0;
      decode.correction_z = '0;
    end
    decode.flag       = asm_flag;
    decode.fallback   = asm_fallback;
    decode.slot       = asm_slot;
    decode.patch      = asm_patch;
    decode.asm_cycle  = cycle;
    decode.first_x    = 0;
    decode.first_z    = 0;
    decode.contiguous = 1'b0;
    expected.push_back(decode);
    decodes_sent++;

    // The capture register is free again once the scatter stage takes it
    take = (cycle + 1 > last_take + GROUPS) ? cycle + 1 : last_take + GROUPS;
    last_take = take;
    capture_free = take;

    // Leave other values on the bus, which must not be taken
    @(negedge clk);
    asm_valid    = 1'b0;
    asm_flag     = 1'($urandom());
    asm_hit      = {$urandom(), $urandom()};
    asm_peeled_x = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    asm_patch    = 4'($urandom());
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic drain(input string what);
    int limit;
    limit = cycle + 20000;
    while ((expected.size() != 0 || release_due || count_due) && cycle < limit) begin
      @(negedge clk);
    end
    idle_cycles(4);
    check(what, 256'(expected.size()), 256'd0);
  endtask

  task automatic do_reset();
    @(negedge clk);
    reset = 1'b1;
    idle_cycles(3);
    reset = 1'b0;
    held = 1'b0;
    release_due = 1'b0;
    count_due = 1'b0;
    last_take = -100;
    capture_free = 0;
    for (int entry = 0; entry < 64; entry++) begin
      entry_busy[entry] = 1'b0;
    end
  endtask

  initial begin
    int first;

    for (int entry = 0; entry < 64; entry++) begin
      entry_busy[entry] = 1'b0;
      entry_known[entry] = 1'b0;
    end
    do_reset();
    check("pf_valid low after reset", 256'(pf_valid), 256'd0);
    check("counters cleared by reset", 256'({count_decodes, count_fallbacks, count_flagged}), 256'd0);

    // Latency with pf_ready high and the output idle
    begin_phase("latency, one decode at a time");
    ready_percent = 100;
    for (int index = 0; index < 20; index++) begin
      send_decode(10, $urandom_range(0, N));
      drain("decode delivered");
      check("first X beat 12 cycles after asm_valid", 256'(delivered[delivered.size()-1].first_x - delivered[delivered.size()-1].asm_cycle), 256'd12);
      check("Z basis 4 cycles behind X", 256'(delivered[delivered.size()-1].first_z - delivered[delivered.size()-1].first_x), 256'd4);
      check("eight beats back to back", 256'(delivered[delivered.size()-1].contiguous), 256'd1);
    end

    // Flag clears both corrections
    begin_phase("flagged decodes");
    for (int index = 0; index < 10; index++) begin
      send_decode(100, $urandom_range(1, N));
    end
    drain("flagged decodes delivered");

    // Back-to-back results, as after a skipped pass
    begin_phase("results in consecutive cycles");
    for (int index = 0; index < 10; index++) begin
      send_decode(20, $urandom_range(0, N));
      send_decode(20, $urandom_range(0, N));
      idle_cycles($urandom_range(0, 3 * GROUPS));
    end
    drain("consecutive results delivered");

    // Register reads while the output runs at full rate
    begin_phase("correction reads beside a full-rate output");
    reads_on = 1'b1;
    read_gap = 0;
    first = reads_done;
    for (int index = 0; index < 20; index++) begin
      send_decode(10, $urandom_range(0, N));
      drain("decode delivered beside reads");
      check("first X beat not delayed by reads", 256'(delivered[delivered.size()-1].first_x - delivered[delivered.size()-1].asm_cycle), 256'd12);
      check("Z basis not delayed by reads", 256'(delivered[delivered.size()-1].first_z - delivered[delivered.size()-1].first_x), 256'd4);
      check("beats not delayed by reads", 256'(delivered[delivered.size()-1].contiguous), 256'd1);
    end
    check("reads completed", 256'(reads_done - first > 50), 256'd1);

    // Random stalls with reads and dense results
    begin_phase("random stalls, reads and dense results");
    read_gap = 10;
    ready_percent = 60;
    for (int index = 0; index < 300; index++) begin
      send_decode(15, $urandom_range(0, N));
      idle_cycles($urandom_range(0, 12));
    end
    drain("stalled decodes delivered");
    check("no read starved", 256'(longest_read <= 40), 256'd1);

    // Every slot in flight with the output stopped
    begin_phase("64 decodes behind a stopped output");
    ready_percent = 0;
    for (int index = 0; index < 64; index++) begin
      send_decode(15, $urandom_range(0, N));
    end
    idle_cycles(50);
    check("nothing sent while stopped", 256'(expected.size()), 256'd64);
    ready_percent = 100;
    drain("queued decodes delivered in order");
    ready_percent = 70;
    reads_on = 1'b0;
    idle_cycles(100);

    // Reset clears the output and the counters
    begin_phase("reset");
    for (int index = 0; index < 3; index++) begin
      send_decode(0, N);
    end
    ready_percent = 0;
    idle_cycles(40);
    do_reset();
    expected.delete();
    beat_index = 0;
    model_decodes = 0;
    model_fallbacks = 0;
    model_flagged = 0;
    check("pf_valid low after reset", 256'(pf_valid), 256'd0);
    check("counters cleared", 256'({count_decodes, count_fallbacks, count_flagged}), 256'd0);
    ready_percent = 100;
    idle_cycles(40);
    check("undelivered corrections never sent", 256'(transfers), 256'(8 * decodes_sent - 24));
    send_decode(50, 10);
    drain("decode after reset");

    // Counter carry into the upper half, with gaps in the increments
    begin_phase("counter carry");
    check("lone counter cleared by reset", 256'(counter_count), 256'd0);
    for (int step = 0; step < 140000; step++) begin
      counter_increment = ($urandom_range(0, 3) != 0);
      @(negedge clk);
      if (counter_increment) begin
        counter_model = counter_model + 32'd1;
      end
      if (counter_count !== counter_model || step % 20000 == 0) begin
        check("counter value", 256'(counter_count), 256'(counter_model));
      end
    end
    counter_increment = 1'b0;
    check("counter carried into the upper half", 256'(counter_count[31:16] >= 16'd1), 256'd1);

    check("every decode delivered", 256'(delivered.size()), 256'(decodes_sent - 3));
    $display("%0d decodes, %0d correction reads", delivered.size(), reads_done);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "assembly unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "assembly unit test timed out at cycle %0d in phase %s", cycle, phase);
  end

endmodule
