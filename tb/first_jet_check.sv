// First-jet timing, an instance beside the bench's top module in charoite_bench, watching the design's stream ports
// alone.
//
// An event whose first step declares a jet, taken while the previous event has left the merge loop, must present its
// first jet the number of cycles after its last beat that the specification's table of the phase from ready to first
// select gives (Charoite-JPS specification, Cycle budget): 60, 69, 79, 93, 111, 133, 161 and 195 cycles for 4 to 32
// candidates in steps of four, one cycle less for each candidate short of the next multiple of four.
//
// The first step of each event comes from tests/cases/first_jet_events.txt, which the reference model writes
// (model/first_steps.py) under each case's own table, the table with which the bench runs that case. An event is
// timed when its beats, bits 38:0, equal one listed there, when it has at most 32 beats, and when every event taken
// before its first beat since the last core reset has had its last jet taken. The previous event has then left the
// merge loop, and no jet waits ahead of the first one, so the sorter's ready cannot delay it.
//
// Beats and jets are read 50 ps before each rising edge of clk, where the bench's own monitors read them, and both
// times are the bench's cycle count there. A core reset abandons every event in the block, and the check starts
// again from the next event taken. A difference from the table, an unreadable list and a review run that times
// fewer events than its stimulus holds are each an $error, which fails the run.

module first_jet_check (
  input  logic        clk,
  input  logic        sample,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  logic [63:0] cand_tdata,
  input  logic        cand_tvalid,
  input  logic        cand_tlast,
  input  logic        cand_tready,
  input  logic        jet_tvalid,
  input  logic        jet_tlast,
  input  logic        jet_tready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string LIST = "tests/cases/first_jet_events.txt";

  // events of the review run sent alone whose first step declares a jet: three of dr1_stale_pointer, one of
  // dr8_equal_codes, one of dr12_full_scale, three of single_zero_pt and two of worst_repairs
  localparam int REVIEW_LEAST = 10;

  bit          listed [string];
  bit          list_read = 1'b0;

  string       beats_key = "";
  int          beats_in = 0;
  bit          event_alone = 1'b0;
  int          events_taken = 0;
  int          packets_taken = 0;
  bit          packet_open = 1'b0;
  int unsigned last_beat_cycle [int];
  int unsigned due [int];
  int          due_candidates [int];

  int          timed = 0;
  int          missed = 0;

  // the specification's table, by groups of four candidates
  function automatic int unsigned first_jet_cycles(int candidates);
    int unsigned rows [8] = '{60, 69, 79, 93, 111, 133, 161, 195};
    int groups;
    groups = (candidates + 3) / 4;
    return rows[groups - 1] - int'(4 * groups - candidates);
  endfunction

  initial begin
    int file;
    int stated;
    int count;
    int size;
    int remaining;
    int number;
    string line;
    string key;
    logic [63:0] beat;

    file = $fopen(LIST, "r");
    if (file == 0) begin
      $error("first-jet check: %s cannot be read", LIST);
    end else begin
      stated = -1;
      count = 0;
      remaining = 0;
      key = "";
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line == "" || line == "\n") begin
          continue;
        end
        if (line.substr(0, 1) == "//") begin
          void'($sscanf(line, "// %d events", stated));
        end else if (remaining == 0 && $sscanf(line, "event %d", size) == 1 && size >= 1 && size <= 32) begin
          remaining = size;
          key = "";
        end else if (remaining > 0 && $sscanf(line, "%h", beat) == 1 && beat[63:39] == 0) begin
          key = {key, $sformatf("%010h", beat[38:0])};
          remaining--;
          if (remaining == 0) begin
            listed[key] = 1'b1;
            count++;
          end
        end else begin
          $error("first-jet check: unreadable line in %s: %s", LIST, line);
        end
      end
      $fclose(file);
      if (remaining != 0 || count == 0 || count != stated) begin
        $error("first-jet check: %s holds %0d whole events where its header says %0d", LIST, count, stated);
      end
      list_read = 1'b1;
    end
  end

  // every event in the block is abandoned
  always @(negedge rst_n) begin
    due.delete();
    due_candidates.delete();
    last_beat_cycle.delete();
    beats_key = "";
    beats_in = 0;
    events_taken = 0;
    packets_taken = 0;
    packet_open = 1'b0;
  end

  always @(posedge sample) begin
    int unsigned latency;

    if (rst_n === 1'b1 && list_read) begin
      // a beat taken at this edge
      if (cand_tvalid === 1'b1 && cand_tready === 1'b1) begin
        if (beats_in == 0) begin
          event_alone = (packets_taken == events_taken);
        end
        beats_key = {beats_key, $sformatf("%010h", cand_tdata[38:0])};
        beats_in++;
        if (cand_tlast === 1'b1) begin
          last_beat_cycle[events_taken] = cycle;
          if (event_alone && beats_in <= 32 && listed.exists(beats_key)) begin
            due[events_taken] = first_jet_cycles(beats_in);
            due_candidates[events_taken] = beats_in;
          end
          events_taken++;
          beats_key = "";
          beats_in = 0;
        end
      end

      // the first beat of a packet presented at this edge, and the packet's last beat taken
      if (jet_tvalid === 1'b1) begin
        if (!packet_open) begin
          packet_open = 1'b1;
          if (due.exists(packets_taken)) begin
            latency = cycle - last_beat_cycle[packets_taken];
            if (latency != due[packets_taken]) begin
              $error("first-jet check: the event of %0d candidates taken at cycle %0d presented its first jet %0d cycles after its last beat; the cycle budget's table gives %0d",
                     due_candidates[packets_taken], last_beat_cycle[packets_taken], latency, due[packets_taken]);
              missed++;
            end else begin
              $display("first-jet check: %0d candidates, first jet %0d cycles after the last beat, as the table gives",
                       due_candidates[packets_taken], latency);
              timed++;
            end
            due.delete(packets_taken);
            due_candidates.delete(packets_taken);
          end
        end
        if (jet_tready === 1'b1 && jet_tlast === 1'b1) begin
          packet_open = 1'b0;
          packets_taken++;
        end
      end
    end
  end

  // the bench's last line must stay its verdict, so this prints only a failure
  final begin
    string test;

    if ($value$plusargs("test=%s", test) && test == "review" && timed + missed < REVIEW_LEAST) begin
      $error("first-jet check: the review run timed %0d events, fewer than its %0d", timed + missed, REVIEW_LEAST);
    end
  end

endmodule
