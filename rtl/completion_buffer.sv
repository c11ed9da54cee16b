// Completion buffer

module completion_buffer #(
    parameter int LANES = 5
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic [LANES-1:0]       word_valid,
    input  logic [LANES-1:0][31:0] word_data,
    input  logic [LANES-1:0]       word_last,
    output logic [LANES-1:0]       word_ready,
    input  logic                   read_room,
    output logic                   read_launch,
    output logic                   beat_valid,
    output logic [63:0]            beat_data,
    output logic                   beat_last,
    output logic                   empty
);

  localparam int PAGES = 32;

  // grant the first request in age order, from the oldest block's lane
  function automatic logic [LANES-1:0] oldest_first(input logic [LANES-1:0] request,
                                                     input logic [LANES-1:0] oldest_lane);
    logic [LANES-1:0] from_oldest;
    logic [LANES-1:0] upper;
    logic [LANES-1:0] grant;
    logic             found;
    from_oldest[0] = oldest_lane[0];
    for (int i = 1; i < LANES; i++) begin
      from_oldest[i] = from_oldest[i-1] || oldest_lane[i];
    end
    upper = request & from_oldest;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (upper[i] && !found) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (request[i] && !found) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // lane words, one held per lane
  logic [LANES-1:0]       hold_valid;
  logic [LANES-1:0][31:0] hold_data;
  logic [LANES-1:0]       hold_last;
  logic [LANES-1:0]       transfer;
  logic [LANES-1:0]       hold_next;

  // open pages and page lists per lane
  logic [LANES-1:0]       open_valid;
  logic [LANES-1:0][4:0]  open_page;
  logic [LANES-1:0][4:0]  open_count;
  logic [LANES-1:0]       list_filled;
  logic [LANES-1:0][4:0]  list_head;
  logic [LANES-1:0][5:0]  finished;
  logic [LANES-1:0]       oldest;

  // page pool
  logic [PAGES-1:0][4:0]  free_page;
  logic [4:0]             free_head;
  logic [4:0]             free_tail;
  logic [5:0]             free_count;
  logic [PAGES-1:0][4:0]  next_page;
  logic [PAGES-1:0]       page_closed;
  logic [PAGES-1:0][3:0]  page_fill;
  logic [PAGES-1:0]       page_ended;

  // bank ports
  logic                   even_write_enable;
  logic [8:0]             even_write_address;
  logic [31:0]            even_write_data;
  logic                   odd_write_enable;
  logic [8:0]             odd_write_address;
  logic [31:0]            odd_write_data;
  logic                   read_enable;
  logic [8:0]             read_address;
  logic [31:0]            even_read_data;
  logic [31:0]            odd_read_data;

  sram_ring u_even_bank (
      .clk          (clk),
      .write_enable (even_write_enable),
      .write_address(even_write_address),
      .write_data   (even_write_data),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (even_read_data)
  );

  sram_ring u_odd_bank (
      .clk          (clk),
      .write_enable (odd_write_enable),
      .write_address(odd_write_address),
      .write_data   (odd_write_data),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (odd_read_data)
  );

  // write one even and one odd word a cycle, oldest block first
  logic [LANES-1:0] can_write;
  logic [LANES-1:0] parity;
  logic [LANES-1:0] grant_even;
  logic [LANES-1:0] grant_odd;
  logic [LANES-1:0] written;
  logic [LANES-1:0] closing;
  logic [8:0]       even_address;
  logic [31:0]      even_data;
  logic [8:0]       odd_address;
  logic [31:0]      odd_data;
  logic             close_valid;
  logic [4:0]       close_page;
  logic [3:0]       close_fill;
  logic             close_ended;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      can_write[k] = hold_valid[k] && open_valid[k];
      parity[k] = open_count[k][0];
    end
  end

  assign grant_even = oldest_first(can_write & ~parity, oldest);
  assign grant_odd = oldest_first(can_write & parity, oldest);
  assign written = grant_even | grant_odd;

  always_comb begin
    even_address = '0;
    even_data = '0;
    odd_address = '0;
    odd_data = '0;
    close_page = '0;
    close_fill = '0;
    close_ended = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      closing[k] = grant_odd[k] && (hold_last[k] || open_count[k] == 5'd31);
      if (grant_even[k]) begin
        even_address = even_address | {open_page[k], open_count[k][4:1]};
        even_data = even_data | hold_data[k];
      end
      if (grant_odd[k]) begin
        odd_address = odd_address | {open_page[k], open_count[k][4:1]};
        odd_data = odd_data | hold_data[k];
        close_page = close_page | open_page[k];
        close_fill = close_fill | open_count[k][4:1];
        close_ended = close_ended || hold_last[k];
      end
    end
  end

  assign close_valid = |closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_write_enable <= 1'b0;
      odd_write_enable <= 1'b0;
    end else begin
      even_write_enable <= |grant_even;
      odd_write_enable <= |grant_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_write_address <= even_address;
    even_write_data <= even_data;
    odd_write_address <= odd_address;
    odd_write_data <= odd_data;
  end

  // A lane that is not writing the oldest block may take a page only while more
  // than two are free, so the oldest block always progresses and the pool
  // cannot deadlock. One page is given out a cycle.
  logic [LANES-1:0] need_page;
  logic [LANES-1:0] writing_oldest;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant_page;
  logic             allocating;
  logic [4:0]       new_page;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      need_page[k] = hold_valid[k] && !open_valid[k];
      writing_oldest[k] = oldest[k] && finished[k] == 6'd0;
    end
    if (free_count > 6'd2) begin
      eligible = '1;
    end else if (free_count != 6'd0) begin
      eligible = writing_oldest;
    end else begin
      eligible = '0;
    end
  end

  assign grant_page = oldest_first(need_page & eligible, oldest);
  assign allocating = |grant_page;
  assign new_page = free_page[free_head];

  // Read the oldest block's pages as their beats complete. A page holds words of
  // one block only, so its last beat and the block's end are known when it
  // closes. The reader keeps that state for its own page in registers, so the
  // 32-way lookups stay off the launch path.
  logic       read_page_valid;
  logic [4:0] read_page;
  logic       read_closed;
  logic [3:0] read_fill;
  logic       read_ended;
  logic [3:0] read_beat;
  logic [3:0] open_beats;
  logic [4:0] oldest_head;
  logic       oldest_filled;
  logic       read_load;
  logic       read_close;
  logic       load_close;
  logic       available;
  logic       page_done;
  logic       block_done;
  logic [4:0] read_next;

  always_comb begin
    open_beats = '0;
    oldest_head = '0;
    for (int k = 0; k < LANES; k++) begin
      if (oldest[k]) begin
        open_beats = open_beats | open_count[k][4:1];
        oldest_head = oldest_head | list_head[k];
      end
    end
  end

  assign oldest_filled = |(oldest & list_filled);
  assign read_load = !read_page_valid && oldest_filled;
  assign read_close = close_valid && close_page == read_page;
  assign load_close = close_valid && close_page == oldest_head;
  assign available = read_page_valid && (read_closed || read_beat < open_beats);
  assign read_launch = available && read_room;
  assign page_done = read_launch && read_closed && read_beat == read_fill;
  assign block_done = page_done && read_ended;
  assign read_next = next_page[read_page];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_page_valid <= 1'b0;
      read_closed <= 1'b0;
      read_beat <= '0;
    end else begin
      if (read_load) begin
        read_page_valid <= 1'b1;
      end else if (page_done) begin
        read_page_valid <= 1'b0;
      end
      if (read_load) begin
        read_closed <= page_closed[oldest_head] || load_close;
      end else if (read_close) begin
        read_closed <= 1'b1;
      end
      if (page_done) begin
        read_beat <= '0;
      end else if (read_launch) begin
        read_beat <= read_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_page <= oldest_head;
    end
    if (read_load && load_close) begin
      read_fill <= close_fill;
      read_ended <= close_ended;
    end else if (read_load) begin
      read_fill <= page_fill[oldest_head];
      read_ended <= page_ended[oldest_head];
    end else if (read_close) begin
      read_fill <= close_fill;
      read_ended <= close_ended;
    end
  end

  // check that no slot is read in the cycle it is written
  assert property (@(posedge clk) !(read_enable && even_write_enable && read_address == even_write_address));
  assert property (@(posedge clk) !(read_enable && odd_write_enable && read_address == odd_write_address));

  // read both banks at the same slot
  logic read_valid_2;
  logic read_valid_3;
  logic read_last_1;
  logic read_last_2;
  logic read_last_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_enable <= read_launch;
      read_valid_2 <= read_enable;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_page, read_beat};
    read_last_1 <= block_done;
    read_last_2 <= read_last_1;
    read_last_3 <= read_last_2;
  end

  assign beat_valid = read_valid_3;
  assign beat_last = read_last_3;
  assign beat_data = {odd_read_data, even_read_data};

  // update lane state
  logic [LANES-1:0] single;
  logic [LANES-1:0] removing;
  logic             link_write;
  logic [4:0]       link_page;

  always_comb begin
    link_write = 1'b0;
    link_page = '0;
    for (int k = 0; k < LANES; k++) begin
      transfer[k] = word_valid[k] && word_ready[k];
      hold_next[k] = (hold_valid[k] && !written[k]) || transfer[k];
      single[k] = list_head[k] == open_page[k];
      removing[k] = page_done && oldest[k];
      if (grant_page[k] && list_filled[k] && !(removing[k] && single[k])) begin
        link_write = 1'b1;
        link_page = open_page[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      word_ready <= '0;
      open_valid <= '0;
      open_count <= '0;
      list_filled <= '0;
      finished <= '0;
      oldest <= LANES'(1);
    end else begin
      hold_valid <= hold_next;
      word_ready <= ~hold_next;
      if (block_done) begin
        oldest <= {oldest[LANES-2:0], oldest[LANES-1]};
      end
      for (int k = 0; k < LANES; k++) begin
        if (grant_page[k]) begin
          open_valid[k] <= 1'b1;
          open_count[k] <= '0;
        end else if (written[k]) begin
          open_count[k] <= open_count[k] + 5'd1;
          if (closing[k]) begin
            open_valid[k] <= 1'b0;
          end
        end
        if (grant_page[k]) begin
          list_filled[k] <= 1'b1;
        end else if (removing[k] && single[k]) begin
          list_filled[k] <= 1'b0;
        end
        if (grant_odd[k] && hold_last[k] && !(block_done && oldest[k])) begin
          finished[k] <= finished[k] + 6'd1;
        end else if (!(grant_odd[k] && hold_last[k]) && block_done && oldest[k]) begin
          finished[k] <= finished[k] - 6'd1;
        end
      end
    end
  end

  // Lane word clock gates
  for (genvar k = 0; k < LANES; k++) begin : g_hold
    logic        hold_clk;
    logic [31:0] data;
    logic        last;

    clock_gate u_hold_gate (
        .clk(clk),
        .enable(transfer[k]),
        .test_enable(test_enable),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data <= word_data[k];
      last <= word_last[k];
    end

    assign hold_data[k] = data;
    assign hold_last[k] = last;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (grant_page[k]) begin
        open_page[k] <= new_page;
      end
      if (grant_page[k] && (!list_filled[k] || (removing[k] && single[k]))) begin
        list_head[k] <= new_page;
      end else if (removing[k] && !single[k]) begin
        list_head[k] <= read_next;
      end
    end
  end

  // update the pool
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAGES; p++) begin
        free_page[p] <= 5'(p);
      end
      free_head <= '0;
      free_tail <= '0;
      free_count <= 6'(PAGES);
      page_closed <= '0;
    end else begin
      if (allocating) begin
        free_head <= free_head + 5'd1;
      end
      if (page_done) begin
        free_page[free_tail] <= read_page;
        free_tail <= free_tail + 5'd1;
        page_closed[read_page] <= 1'b0;
      end
      if (allocating && !page_done) begin
        free_count <= free_count - 6'd1;
      end else if (page_done && !allocating) begin
        free_count <= free_count + 6'd1;
      end
      if (close_valid) begin
        page_closed[close_page] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      page_fill[close_page] <= close_fill;
      page_ended[close_page] <= close_ended;
    end
    if (link_write) begin
      next_page[link_page] <= new_page;
    end
  end

  // Bit 5 of the free count is set only with all 32 pages free.
  assign empty = free_count[5] && !(|hold_valid);

endmodule
