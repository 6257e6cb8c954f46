// Ingest unit testbench

module tb_ingest;

  localparam int N = 48;
  localparam int PACE = 224 - (N + 5) / 6;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus
  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic [3:0]   rd_patch = '0;
  logic         rd_last = 1'b0;
  logic         ctrl_enable = 1'b0;
  logic [3:0]   ctrl_cheap_weight = 4'd5;
  logic [15:0]  patch_cfg = '0;
  logic [47:0]  patch_table = '0;
  logic         slot_release = 1'b0;
  logic [1:0]   release_slot = '0;
  logic [3:0]   release_patch = '0;
  logic         hold_x = 1'b0;
  logic         hold_z = 1'b0;
  logic         lane_idle_x;
  logic         lane_idle_z;

  // Responses
  logic         rd_ready;
  logic         frame_error;
  logic         inflight_add;
  logic         inflight_drop;
  logic         inflight_cfg;
  logic [2:0]   inflight_table;
  logic         lane_start;
  logic [63:0]  start_syndrome_x;
  logic [63:0]  start_syndrome_z;
  logic [255:0] start_erasure;
  logic         start_cfg;
  logic [2:0]   start_table;
  logic [3:0]   start_cheap_weight;
  logic [1:0]   start_slot;
  logic [3:0]   start_patch;

  bodkin_ingest #(
    .ELIM_ROWS (N)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .rd_patch           (rd_patch),
    .rd_last            (rd_last),
    .ctrl_enable        (ctrl_enable),
    .ctrl_cheap_weight  (ctrl_cheap_weight),
    .patch_cfg          (patch_cfg),
    .patch_table        (patch_table),
    .frame_error        (frame_error),
    .inflight_add       (inflight_add),
    .inflight_drop      (inflight_drop),
    .inflight_cfg       (inflight_cfg),
    .inflight_table     (inflight_table),
    .slot_release       (slot_release),
    .release_slot       (release_slot),
    .release_patch      (release_patch),
    .lane_start         (lane_start),
    .start_syndrome_x   (start_syndrome_x),
    .start_syndrome_z   (start_syndrome_z),
    .start_erasure      (start_erasure),
    .start_cfg          (start_cfg),
    .start_table        (start_table),
    .start_cheap_weight (start_cheap_weight),
    .start_slot         (start_slot),
    .start_patch        (start_patch),
    .lane_idle_x        (lane_idle_x),
    .lane_idle_z        (lane_idle_z)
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

  // Expected lane starts
  typedef struct {
    logic [63:0]  syndrome_x;
    logic [63:0]  syndrome_z;
    logic [255:0] erasure;
    logic         cfg;
    logic [2:0]   table_select;
    logic [1:0]   slot;
    logic [3:0]   patch;
    int           beat4_cycle;
    int           start_cycle;
  } frame_t;

  frame_t expected_starts [$];
  frame_t seen_starts [$];
  int     starts_seen = 0;

  // Lane model: busy for lane_time cycles after a start, or while held
  int lane_time = 60;
  int lane_timer = 0;

  assign lane_idle_x = (lane_timer == 0) & ~hold_x;
  assign lane_idle_z = (lane_timer == 0) & ~hold_z;

  always @(posedge clk) begin
    if (!reset && lane_start) begin
      lane_timer <= lane_time;
    end else if (lane_timer != 0) begin
      lane_timer <= lane_timer - 1;
    end
  end

  // Compare every lane start with the frame that should start
  int   release_delay = 40;
  bit   auto_release = 1'b1;
  int   release_due [$];
  logic [5:0] release_entry [$];

  always @(posedge clk) begin
    if (!reset && lane_start) begin
      frame_t want;
      frame_t got;
      starts_seen++;
      got.syndrome_x   = start_syndrome_x;
      got.syndrome_z   = start_syndrome_z;
      got.erasure      = start_erasure;
      got.cfg          = start_cfg;
      got.table_select = start_table;
      got.slot         = start_slot;
      got.patch        = start_patch;
      got.start_cycle  = cycle;
      seen_starts.push_back(got);
      check("lane start with both lanes idle", {254'd0, lane_idle_x, lane_idle_z}, 256'd3);
      check("start cheap weight", 256'(start_cheap_weight), 256'(ctrl_cheap_weight));
      check("lane start for an accepted frame", 256'(expected_starts.size() != 0), 256'd1);
      if (expected_starts.size() != 0) begin
        want = expected_starts.pop_front();
        seen_starts[seen_starts.size()-1].beat4_cycle = want.beat4_cycle;
        check("start X syndrome", 256'(got.syndrome_x), 256'(want.syndrome_x));
        check("start Z syndrome", 256'(got.syndrome_z), 256'(want.syndrome_z));
        check("start erasure", got.erasure, want.erasure);
        check("start configuration", 256'(got.cfg), 256'(want.cfg));
        check("start weight table", 256'(got.table_select), 256'(want.table_select));
        check("start slot", 256'(got.slot), 256'(want.slot));
        check("start patch", 256'(got.patch), 256'(want.patch));
      end
      if (auto_release) begin
        release_due.push_back(cycle + release_delay);
        release_entry.push_back({start_slot, start_patch});
      end
    end
  end

  // Frame-tracker model: release each started slot after a delay, and
  // drive the releases that the test asks for
  int release_pulse_cycle = 0;

  always @(negedge clk) begin
    slot_release = 1'b0;
    if (release_due.size() != 0 && release_due[0] <= cycle) begin
      void'(release_due.pop_front());
      {release_slot, release_patch} = release_entry.pop_front();
      slot_release = 1'b1;
      release_pulse_cycle = cycle;
    end
  end

  // Transfers and register events
  int transfers = 0;
  int last_transfer_cycle = 0;
  int frame_errors = 0;
  int adds = 0;
  int drops = 0;
  logic [3:0] add_cfg_table [$];
  logic [3:0] drop_cfg_table [$];

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      transfers++;
      last_transfer_cycle = cycle;
    end
    if (!reset && frame_error) begin
      frame_errors++;
    end
    if (!reset && inflight_add) begin
      adds++;
      add_cfg_table.push_back({inflight_cfg, inflight_table});
    end
    if (!reset && inflight_drop) begin
      drops++;
      drop_cfg_table.push_back({inflight_cfg, inflight_table});
    end
  end

  // rd_ready must be stable through a cycle while rd_valid moves at the falling edge
  logic ready_after_edge;
  int   stability_samples = 0;

  always @(posedge clk) begin
    #0.2;
    ready_after_edge = rd_ready;
    @(negedge clk);
    #0.2;
    stability_samples++;
    check("rd_ready stable within a cycle", 256'(rd_ready), 256'(ready_after_edge));
  end

  // Progress
  string phase = "reset";

  function automatic void begin_phase(input string name);
    phase = name;
    $display("ingest: %s (cycle %0d, %0d checks passed)", name, cycle, passed);
  endfunction

  // Bench copies of the round counters
  logic [1:0] model_round [16];

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Present one beat at a falling edge and wait for its transfer
  task automatic present_beat(input logic [127:0] data, input logic [3:0] patch, input logic last);
    rd_valid = 1'b1;
    rd_data  = data;
    rd_patch = patch;
    rd_last  = last;
  endtask

  task automatic wait_transfer(output int accepted);
    while (!rd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    accepted = last_transfer_cycle;
    rd_valid = 1'b0;
    rd_data  = random_beat();
    rd_patch = 4'($urandom());
    rd_last  = 1'($urandom());
  endtask

  task automatic put_beat(input logic [127:0] data, input logic [3:0] patch, input logic last, output int accepted);
    present_beat(data, patch, last);
    wait_transfer(accepted);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Frames
  typedef logic [127:0] beats_t [5];

  task automatic new_frame(input logic [3:0] patch, output frame_t frame, output beats_t beats);
    for (int beat = 0; beat < 5; beat++) begin
      beats[beat] = random_beat();
    end
    frame.syndrome_x   = beats[0][63:0];
    frame.syndrome_z   = beats[0][127:64];
    frame.erasure      = {beats[2], beats[1]} | {beats[4], beats[3]};
    frame.slot         = model_round[patch];
    frame.patch        = patch;
    frame.cfg          = patch_cfg[patch];
    frame.table_select = patch_table[patch*3 +: 3];
    frame.beat4_cycle  = 0;
    frame.start_cycle  = 0;
  endtask

  // Other beats than beat 0 carry a random rd_patch, which must be ignored
  int beat_cycles [5];

  task automatic send_beats(input beats_t beats, input logic [3:0] patch, input int first, input int last, input int gap);
    for (int beat = first; beat <= last; beat++) begin
      put_beat(beats[beat], (beat == 0) ? patch : 4'($urandom()), beat == 4, beat_cycles[beat]);
      if (beat < last) begin
        idle_cycles(gap);
      end
    end
  endtask

  task automatic expect_start(inout frame_t frame);
    frame.beat4_cycle = beat_cycles[4];
    model_round[frame.patch] = model_round[frame.patch] + 2'd1;
    expected_starts.push_back(frame);
  endtask

  task automatic send_frame(input logic [3:0] patch, input int gap, output frame_t frame);
    beats_t beats;
    new_frame(patch, frame, beats);
    send_beats(beats, patch, 0, 4, gap);
    expect_start(frame);
  endtask

  task automatic wait_starts(input int count, input string what);
    int limit;
    limit = cycle + 5000;
    while (starts_seen < count && cycle < limit) begin
      @(negedge clk);
    end
    check(what, 256'(starts_seen), 256'(count));
  endtask

  task automatic pulse_release(input logic [1:0] slot, input logic [3:0] patch, output int pulse_cycle);
    release_due.push_front(0);
    release_entry.push_front({slot, patch});
    repeat (2) begin
      @(negedge clk);
    end
    pulse_cycle = release_pulse_cycle;
  endtask

  task automatic do_reset();
    @(negedge clk);
    reset = 1'b1;
    idle_cycles(3);
    reset = 1'b0;
    for (int patch = 0; patch < 16; patch++) begin
      model_round[patch] = 2'd0;
    end
  endtask

  initial begin
    frame_t frame;
    frame_t first;
    frame_t second;
    beats_t beats;
    int     accepted;
    int     start_count;
    int     errors_before;
    int     adds_before;
    int     drops_before;
    int     transfers_before;
    int     previous_beat4;
    int     pulse_cycle;
    int     idle_cycle;
    bit     ready_seen;

    patch_cfg   = 16'h5A3C;
    patch_table = {$urandom(), $urandom()};
    do_reset();

    // Closed while disabled
    begin_phase("rd_ready with ENABLE clear");
    rd_valid = 1'b1;
    ready_seen = 1'b0;
    repeat (20) begin
      @(negedge clk);
      ready_seen |= rd_ready;
    end
    check("rd_ready low while disabled", 256'(ready_seen), 256'd0);
    check("no transfer while disabled", 256'(transfers), 256'd0);
    rd_valid = 1'b0;
    ctrl_enable = 1'b1;
    idle_cycles(2);

    // One frame, lane start three cycles after the last beat
    begin_phase("single frame and lane start timing");
    send_frame(4'd3, 0, frame);
    wait_starts(1, "one lane start");
    check("lane start three cycles after the last beat", 256'(seen_starts[0].start_cycle - frame.beat4_cycle), 256'd3);
    check("beats 0 to 4 accepted back to back", 256'(beat_cycles[4] - beat_cycles[0]), 256'd4);
    check("inflight add for the frame", 256'(adds), 256'd1);
    check("inflight add carries the frame's configuration", 256'(add_cfg_table[0]), 256'({patch_cfg[3], patch_table[9 +: 3]}));

    // Random frames with gaps: erasure merge, round buffer and slots
    begin_phase("random frames with gaps");
    start_count = 1;
    for (int index = 0; index < 40; index++) begin
      idle_cycles($urandom_range(0, 3));
      send_frame(4'($urandom()), $urandom_range(0, 2), frame);
      start_count++;
      wait_starts(start_count, "start of each random frame");
      check("immediate start three cycles after the last beat", 256'(seen_starts[start_count-1].start_cycle - frame.beat4_cycle), 256'd3);
      idle_cycles(PACE);
    end

    // Pacing with rd_valid held high
    begin_phase("pacing of the last beat");
    idle_cycles(PACE);
    lane_time = 30;
    previous_beat4 = 0;
    for (int index = 0; index < 12; index++) begin
      new_frame(4'(index), frame, beats);
      for (int beat = 0; beat < 5; beat++) begin
        present_beat(beats[beat], 4'(index), beat == 4);
        while (!rd_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        beat_cycles[beat] = last_transfer_cycle;
      end
      expect_start(frame);
      if (index > 0) begin
        check("beat 0 accepted right after the last beat", 256'(beat_cycles[0] - previous_beat4), 256'd1);
        check("beats 0 to 3 accepted at once", 256'(beat_cycles[3] - beat_cycles[0]), 256'd3);
        check("last beats exactly one pacing interval apart", 256'(beat_cycles[4] - previous_beat4), 256'(PACE));
      end
      previous_beat4 = beat_cycles[4];
    end
    rd_valid = 1'b0;
    start_count += 12;
    wait_starts(start_count, "start of each paced frame");
    for (int index = start_count - 12; index < start_count; index++) begin
      check("paced start three cycles after the last beat", 256'(seen_starts[index].start_cycle - seen_starts[index].beat4_cycle), 256'd3);
    end
    lane_time = 60;

    // Short frames
    begin_phase("malformed frames");
    idle_cycles(PACE);
    errors_before = frame_errors;
    adds_before = adds;
    drops_before = drops;
    drop_cfg_table.delete();
    for (int length = 1; length <= 4; length++) begin
      for (int beat = 0; beat < length; beat++) begin
        put_beat(random_beat(), 4'd7, beat == length - 1, accepted);
      end
      idle_cycles(2);
    end
    check("frame error for each short frame", 256'(frame_errors - errors_before), 256'd4);
    check("inflight adds of short frames", 256'(adds - adds_before), 256'd3);
    check("inflight drops of short frames", 256'(drops - drops_before), 256'd3);
    for (int index = 0; index < 3; index++) begin
      check("drop carries the frame's configuration", 256'(drop_cfg_table[index]), 256'({patch_cfg[7], patch_table[21 +: 3]}));
    end

    // Beat 4 without rd_last, then discarded beats up to rd_last
    errors_before = frame_errors;
    adds_before = adds;
    drops_before = drops;
    for (int beat = 0; beat < 5; beat++) begin
      put_beat(random_beat(), 4'd7, 1'b0, accepted);
    end
    transfers_before = transfers;
    for (int beat = 0; beat < 6; beat++) begin
      present_beat(random_beat(), 4'd7, beat == 5);
      @(negedge clk);
    end
    rd_valid = 1'b0;
    check("discarded beats accepted at once", 256'(transfers - transfers_before), 256'd6);
    check("one frame error for a long frame", 256'(frame_errors - errors_before), 256'd1);
    check("long frame added and dropped", 256'({adds - adds_before, drops - drops_before}), 256'({32'd1, 32'd1}));
    idle_cycles(PACE);
    check("no lane start for dropped frames", 256'(starts_seen), 256'(start_count));

    // The next good frame takes the slot that the dropped ones did not use
    send_frame(4'd7, 1, frame);
    start_count++;
    wait_starts(start_count, "start of the frame after the dropped ones");
    check("no frame error for a good frame", 256'(frame_errors - errors_before), 256'd1);

    // Configuration latched at beat 0, changed before beat 2
    begin_phase("configuration latch");
    idle_cycles(PACE);
    adds_before = adds;
    new_frame(4'd9, frame, beats);
    send_beats(beats, 4'd9, 0, 1, 0);
    patch_cfg[9]        = ~patch_cfg[9];
    patch_table[27 +: 3] = patch_table[27 +: 3] + 3'd1;
    send_beats(beats, 4'd9, 2, 4, 0);
    expect_start(frame);
    start_count++;
    wait_starts(start_count, "start after a configuration change");
    check("inflight add carries the configuration at beat 0", 256'(add_cfg_table[adds_before]), 256'({frame.cfg, frame.table_select}));

    // Slot busy: the fifth round of a patch waits for its slot
    begin_phase("slot busy");
    idle_cycles(PACE);
    auto_release = 1'b0;
    idle_cycles(2 * release_delay);
    for (int round = 0; round < 4; round++) begin
      send_frame(4'd11, 0, frame);
      idle_cycles(PACE);
    end
    start_count += 4;
    wait_starts(start_count, "four rounds of one patch");
    new_frame(4'd11, frame, beats);
    send_beats(beats, 4'd11, 0, 3, 0);
    present_beat(beats[4], 4'd11, 1'b1);
    transfers_before = transfers;
    idle_cycles(2 * PACE);
    check("beat 4 waits while its slot is busy", 256'(transfers - transfers_before), 256'd0);

    // Release another slot of the same patch, then the right one
    pulse_release(frame.slot + 2'd1, 4'd11, pulse_cycle);
    idle_cycles(10);
    check("another slot's release leaves beat 4 waiting", 256'(transfers - transfers_before), 256'd0);
    pulse_release(frame.slot, 4'd11, pulse_cycle);
    wait_transfer(beat_cycles[4]);
    check("beat 4 accepted three cycles after its slot is released", 256'(beat_cycles[4] - pulse_cycle), 256'd3);
    expect_start(frame);
    start_count++;
    wait_starts(start_count, "fifth round starts");
    for (int slot = 0; slot < 4; slot++) begin
      pulse_release(2'(slot), 4'd11, pulse_cycle);
    end
    auto_release = 1'b1;

    // Lanes busy: the start waits, and so does the next beat 4
    begin_phase("lane start waits for idle lanes");
    idle_cycles(PACE);
    hold_x = 1'b1;
    send_frame(4'd2, 0, first);
    idle_cycles(10);
    check("no start while a lane is busy", 256'(starts_seen), 256'(start_count));
    new_frame(4'd6, second, beats);
    send_beats(beats, 4'd6, 0, 3, 0);
    present_beat(beats[4], 4'd6, 1'b1);
    transfers_before = transfers;
    idle_cycles(2 * PACE);
    check("beat 4 waits while a start is pending", 256'(transfers - transfers_before), 256'd0);
    hold_x = 1'b0;
    idle_cycle = cycle;
    wait_transfer(beat_cycles[4]);
    expect_start(second);
    start_count += 2;
    wait_starts(start_count, "pending start and the frame behind it");
    check("pending start two cycles after the lanes are idle", 256'(seen_starts[start_count-2].start_cycle - idle_cycle), 256'd2);
    check("next start once the lanes are idle again", 256'(seen_starts[start_count-1].start_cycle - seen_starts[start_count-2].start_cycle), 256'(lane_time + 3));

    // ENABLE cleared mid-frame
    begin_phase("ENABLE cleared mid-frame");
    idle_cycles(PACE);
    new_frame(4'd1, frame, beats);
    send_beats(beats, 4'd1, 0, 2, 0);
    ctrl_enable = 1'b0;
    @(negedge clk);
    check("rd_ready falls one cycle after ENABLE", 256'(rd_ready), 256'd0);
    transfers_before = transfers;
    present_beat(beats[3], 4'd1, 1'b0);
    idle_cycles(20);
    check("no transfer while ENABLE is clear", 256'(transfers - transfers_before), 256'd0);
    ctrl_enable = 1'b1;
    wait_transfer(beat_cycles[3]);
    send_beats(beats, 4'd1, 4, 4, 0);
    expect_start(frame);
    start_count++;
    wait_starts(start_count, "interrupted frame completes");

    // Reset clears the round counters
    begin_phase("reset");
    idle_cycles(PACE);
    do_reset();
    check("rd_ready low after reset", 256'(rd_ready), 256'd0);
    idle_cycles(2);
    send_frame(4'd6, 0, frame);
    start_count++;
    wait_starts(start_count, "start after reset");
    check("round counter cleared by reset", 256'(seen_starts[start_count-1].slot), 256'd0);

    idle_cycles(10);
    check("every expected start seen", 256'(expected_starts.size()), 256'd0);
    check("rd_ready stability sampled", 256'(stability_samples > 1000), 256'd1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ingest unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "ingest unit test timed out at cycle %0d in phase %s", cycle, phase);
  end

endmodule
