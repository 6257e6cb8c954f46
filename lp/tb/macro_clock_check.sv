// Macro clock pin check

module macro_clock_check #(
  parameter string PIN = "clk",
  parameter real   WINDOW_START_NS = 62000.0,
  parameter real   WINDOW_END_NS = 90000.0,
  parameter int    REPORT_LIMIT = 8
) (
  input logic clk,
  input logic access,
  input logic pin
);

  timeunit 1ns;
  timeprecision 1ps;

  string  mode = "check";
  string  path;
  bit     mode_known;

  // Counts over the whole run and the window
  longint cycles_run = 0;
  longint high_run = 0;
  longint cycles_window = 0;
  longint high_window = 0;
  longint pulses_window = 0;
  longint pulses_run = 0;
  longint unknown_access = 0;
  realtime last_unknown = 0.0;
  bit     access_known = 1'b0;
  longint errors = 0;

  // State of the cycle under judgement
  longint pulses = 0;
  longint pulses_judged = 0;
  longint unknown_pulses = 0;
  logic   cycle_access;
  realtime cycle_start;
  bit     cycle_open = 1'b0;

  initial begin
    string full;
    int    cut;
    void'($value$plusargs("macro_clock=%s", mode));
    mode_known = (mode == "check" || mode == "duty");
    if (!mode_known) $display("MACRO CLOCK ERROR unknown mode %s (+macro_clock=check or duty)", mode);

    // Name the wrapper, not the checker inside it
    full = $sformatf("%m");
    cut = full.len();
    for (int i = full.len() - 1; i >= 0; i--) begin
      if (full[i] == ".") begin
        cut = i;
        break;
      end
    end
    path = full.substr(0, cut - 1);
  end

  // Sample the access before the edge, as the gate's latch holds it. The clocking block reads
  // the value of the Preponed region, so an access that changes in the same time step as the
  // clock rises is still seen at its old value.
  clocking edge_sample @(posedge clk);
    default input #1step;
    input access;
  endclocking

  always @(edge_sample) begin
    cycle_access = edge_sample.access;
    cycle_start = $realtime;
    cycle_open = 1'b1;
  end

  // Count every rise of the macro pin
  always @(posedge pin) begin
    if (pin === 1'b1) pulses++;
    else unknown_pulses++;
  end

  // Judge the cycle at the falling edge, after the gated clock of the rising edge has risen in
  // whatever order the simulator took it. The count runs from the last falling edge, so a pulse
  // in the low phase before the rising edge also falls into this cycle.
  always @(negedge clk) begin
    longint seen;
    bit     in_window;
    seen = pulses - pulses_judged;
    pulses_judged = pulses;
    if (cycle_open) begin
      cycle_open = 1'b0;
      in_window = cycle_start >= WINDOW_START_NS && cycle_start < WINDOW_END_NS;
      cycles_run++;
      pulses_run += seen;
      if (cycle_access === 1'b1) high_run++;
      if (cycle_access === 1'b1 || cycle_access === 1'b0) begin
        access_known = 1'b1;
      end else begin
        unknown_access++;
        last_unknown = cycle_start;
      end
      if (in_window) begin
        cycles_window++;
        pulses_window += seen;
        if (cycle_access === 1'b1) high_window++;
      end

      // Check the pulse count against the access. The enables are unknown for the first cycles
      // of reset, until their registers have seen a clock, so those cycles are counted and not
      // judged. Once known, an access must stay known.
      if (mode == "check" && access_known) begin
        if (cycle_access !== 1'b1 && cycle_access !== 1'b0 || unknown_pulses != 0
            || seen != (cycle_access === 1'b1 ? 1 : 0)) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MACRO CLOCK ERROR %s %s at %0.3f ns: access %b before the edge, %0d pulses, %0d unknown",
                     path, PIN, cycle_start, cycle_access, seen, unknown_pulses);
          end
          if (errors == REPORT_LIMIT + 1) begin
            $display("MACRO CLOCK ERROR %s %s: further mismatches are counted only", path, PIN);
          end
        end
      end
    end
    unknown_pulses = 0;
  end

  // Close the run with one line a pin
  final begin
    if (mode == "duty") begin
      $display("DUTY %s %s window %0d/%0d run %0d/%0d pulses_window %0d unknown %0d",
               path, PIN, high_window, cycles_window, high_run, cycles_run, pulses_window,
               unknown_access);
    end else if (mode_known) begin
      $display("MACRO CLOCK CHECK %s %s cycles %0d access %0d pulses %0d unknown %0d to %0.3f ns errors %0d",
               path, PIN, cycles_run, high_run, pulses_run, unknown_access, last_unknown, errors);
      if (errors != 0) $display("MACRO CLOCK ERROR %s %s: %0d cycles mismatched", path, PIN, errors);
    end
  end

endmodule
