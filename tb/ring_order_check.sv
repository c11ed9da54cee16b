// Segment ring order check, one lane
//
// The segment loader's comment claims that a word lands in the ring one clk
// cycle after write_now and that a reader fetches no earlier than four cycles
// after segment_done, so a block never reads a word still held at the loader.
// Each check below fails with a line of its own.
`timescale 1ns / 1ps

module ring_order_check #(
    parameter int LANE = 0,
    parameter int FETCH_CYCLES = 4,
    parameter int LAND_CYCLES = 1,
    parameter int REPORT_LIMIT = 8
) (
    input logic       clk,                 // lane clk, free running
    input logic       rst_n,               // lane reset
    input logic       ring_clk,            // the ring wrapper's clock
    input logic       write_enable,        // ring port 0 as the wrapper gets it
    input logic [8:0] write_address,
    input logic       read_enable,         // ring port 1 as the wrapper gets it
    input logic [8:0] read_address,
    input logic       write_now,           // the loader takes a word
    input logic [8:0] write_pointer,
    input logic       segment_done,
    input logic [8:0] segment_start,       // the loader's segment_start output
    input logic       block_start,         // the readers' start
    input logic [8:0] block_segment_start  // the readers' segment_start input
);

  typedef struct {
    int         id;
    logic [8:0] address;
    longint     clk_edge;
    longint     ring_edge;
    realtime    taken_ns;
  } taken_t;

  // Edge counts. clk_edges moves at the NBA region, so every process at an
  // edge sees the count of the edges before it.
  longint clk_edges = 0;
  longint ring_edges = 0;

  // The SRAM's view: which segment's word each address holds, landed when
  int      word_id [512];
  longint  word_clk_edge [512];
  realtime word_ns [512];

  // Words taken by the loader and not yet at the ring's write port
  taken_t taken [$];

  // Segments
  int        loading_id = 0;
  int        loaded [$];
  longint    done_clk_edge [int];
  realtime   done_ns [int];
  logic [8:0] first_word [int];
  int        current_id = -1;
  bit        first_read_due = 1'b0;
  realtime   start_ns;

  // Results
  int      held_fails = 0;
  int      order_fails = 0;
  int      fetch_fails = 0;
  int      land_fails = 0;
  int      model_fails = 0;
  longint  reads = 0;
  longint  writes = 0;
  int      segments = 0;
  int      blocks = 0;
  int      blocks_read = 0;
  longint  overwritten = 0;
  longint  fetch_min = -1;       // clk cycles from segment_done to a block's first read
  longint  margin_min = -1;      // clk cycles from a word's landing to a read of it
  longint  distance_hist [0:8];  // first-read distances, 8 is 8 or more

  // The first REPORT_LIMIT failures of each kind in the lane are shown
  function automatic void report(int count, string kind, string line);
    if (count <= REPORT_LIMIT)
      $display("%s", line);
    else if (count == REPORT_LIMIT + 1)
      $display("[ring order] lane %0d: more %s failures, not shown", LANE, kind);
  endfunction

  initial begin
    for (int a = 0; a < 512; a++) begin
      word_id[a] = -1;
      word_clk_edge[a] = 0;
      word_ns[a] = 0.0;
    end
    for (int d = 0; d <= 8; d++)
      distance_hist[d] = 0;
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // held write: a read and the registered write on one address at one clk edge
  always @(posedge clk) begin
    if (read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address) begin
      held_fails++;
      report(held_fails, "held write", $sformatf("FAIL held write: lane %0d at %0.3f ns (clk edge %0d): ring read address %03h equals the address of the write held at the loader, which reaches the SRAM at this edge (block of segment %0d)",
                       LANE, $realtime, clk_edges, read_address, current_id));
    end
  end

  // The rest at each edge of the ring's clock, in the order the state moves:
  // reads against the SRAM as it was, then the write that lands, then the
  // loader, then the slots.
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken.delete();
      loaded.delete();
      current_id = -1;
      first_read_due = 1'b0;
      loading_id++;
    end else begin
      if (read_enable === 1'b1)
        check_read();
      if (write_enable === 1'b1)
        land_write();
      if (write_now === 1'b1) begin
        taken.push_back('{id: loading_id, address: write_pointer, clk_edge: clk_edges, ring_edge: ring_edges,
                          taken_ns: $realtime});
      end
      if (segment_done === 1'b1) begin
        done_clk_edge[loading_id] = clk_edges;
        done_ns[loading_id] = $realtime;
        first_word[loading_id] = segment_start;
        loaded.push_back(loading_id);
        loading_id++;
        segments++;
      end
      if (block_start === 1'b1)
        start_block();
      ring_edges++;
    end
  end

  task automatic check_read();
    int    id;
    int    held;
    string state;
    reads++;
    if (current_id < 0) begin
      model_fails++;
      report(model_fails, "model", $sformatf("FAIL model: lane %0d at %0.3f ns: ring read of address %03h with no block started since the reset",
                       LANE, $realtime, read_address));
      return;
    end
    if (first_read_due) begin
      longint distance;
      first_read_due = 1'b0;
      blocks_read++;
      distance = clk_edges - done_clk_edge[current_id];
      distance_hist[distance > 8 ? 8 : distance]++;
      if (fetch_min < 0 || distance < fetch_min)
        fetch_min = distance;
      if (distance < FETCH_CYCLES) begin
        fetch_fails++;
        report(fetch_fails, "fetch distance", $sformatf("FAIL fetch distance: lane %0d at %0.3f ns: first ring read of segment %0d, address %03h, came %0d clk cycles after its segment_done at %0.3f ns; the comment claims no earlier than %0d",
                         LANE, $realtime, current_id, read_address, distance, done_ns[current_id], FETCH_CYCLES));
      end
    end
    id = word_id[read_address];
    if (id == current_id) begin
      longint margin;
      margin = clk_edges - word_clk_edge[read_address];
      if (margin_min < 0 || margin < margin_min)
        margin_min = margin;
      return;
    end
    if (id > current_id) begin
      overwritten++;
      return;
    end
    held = -1;
    foreach (taken[k])
      if (taken[k].id == current_id && taken[k].address == read_address)
        held = k;
    if (held >= 0)
      state = $sformatf("still held at the loader (taken at write_now at %0.3f ns, %0d clk cycles and %0d ring clock edges ago%s)",
                        taken[held].taken_ns, clk_edges - taken[held].clk_edge, ring_edges - taken[held].ring_edge,
                        (held == 0 && write_enable === 1'b1 && write_address == read_address) ? ", at the write port at this edge" : "");
    else if (id < 0)
      state = "never written since the start";
    else
      state = $sformatf("not yet taken by the loader; the SRAM holds segment %0d's word there", id);
    order_fails++;
    report(order_fails, "read before write", $sformatf("FAIL read before write: lane %0d at %0.3f ns: ring read of address %03h for the block of segment %0d (segment_done at %0.3f ns, block start at %0.3f ns), whose word is %s",
                     LANE, $realtime, read_address, current_id, done_ns[current_id], start_ns, state));
  endtask

  task automatic land_write();
    taken_t word;
    writes++;
    if (taken.size() == 0) begin
      model_fails++;
      report(model_fails, "model", $sformatf("FAIL model: lane %0d at %0.3f ns: ring write of address %03h with no word taken by the loader",
                       LANE, $realtime, write_address));
      return;
    end
    word = taken.pop_front();
    if (word.address != write_address) begin
      model_fails++;
      report(model_fails, "model", $sformatf("FAIL model: lane %0d at %0.3f ns: ring write of address %03h, but the loader took address %03h next",
                       LANE, $realtime, write_address, word.address));
    end
    if (clk_edges - word.clk_edge != LAND_CYCLES) begin
      land_fails++;
      report(land_fails, "landing", $sformatf("FAIL landing: lane %0d at %0.3f ns: the word of address %03h taken at write_now at %0.3f ns reached the ring's write port %0d clk cycles (%0d ring clock edges) later; the comment claims %0d",
                       LANE, $realtime, write_address, word.taken_ns, clk_edges - word.clk_edge,
                       ring_edges - word.ring_edge, LAND_CYCLES));
    end
    word_id[write_address] = word.id;
    word_clk_edge[write_address] = clk_edges;
    word_ns[write_address] = $realtime;
  endtask

  task automatic start_block();
    blocks++;
    start_ns = $realtime;
    if (loaded.size() == 0) begin
      model_fails++;
      current_id = -1;
      report(model_fails, "model", $sformatf("FAIL model: lane %0d at %0.3f ns: block start with no segment loaded", LANE, $realtime));
      return;
    end
    current_id = loaded.pop_front();
    first_read_due = 1'b1;
    if (block_segment_start !== first_word[current_id]) begin
      model_fails++;
      report(model_fails, "model", $sformatf("FAIL model: lane %0d at %0.3f ns: block starts at ring word %03h, but segment %0d started at %03h",
                       LANE, $realtime, block_segment_start, current_id, first_word[current_id]));
    end
  endtask

  final begin
    string spread;
    spread = "";
    for (int d = 0; d <= 8; d++)
      if (distance_hist[d] != 0)
        spread = {spread, $sformatf(" %0d%s:%0d", d, d == 8 ? "+" : "", distance_hist[d])};
    $display("[ring order] lane %0d: %0d segments, %0d blocks (%0d with ring reads), %0d ring writes, %0d ring reads, failures: %0d held write, %0d read before write, %0d fetch distance, %0d landing, %0d model; %0d reads of words overwritten by a later segment (not checked); first-read distance in clk cycles (cycles:blocks):%s; least margin from landing to read %0d clk cycles",
             LANE, segments, blocks, blocks_read, writes, reads, held_fails, order_fails, fetch_fails, land_fails,
             model_fails, overwritten, spread, margin_min);
  end

endmodule
