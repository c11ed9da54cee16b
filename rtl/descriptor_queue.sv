// Descriptor queue

module descriptor_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        write_valid,
    input  logic [31:0] write_word,
    output logic        write_ready,
    output logic        head_valid,
    output logic [31:0] head_word,
    input  logic        head_pop,
    input  logic        entry_release,
    output logic        holding
);

  logic        ram_write_enable;
  logic [5:0]  ram_write_address;
  logic [31:0] ram_write_data;
  logic        ram_read_enable;
  logic [5:0]  ram_read_address;
  logic [31:0] ram_read_data;
  logic [6:0]  write_pointer;
  logic [6:0]  filled_pointer;
  logic [6:0]  fetch_pointer;
  logic [6:0]  release_pointer;
  logic [2:0]  fetch_step;
  logic        full;
  logic        write_taken;
  logic        fetch_start;
  logic        head_word_clk;

  // Entry e sits at macro address e, so the upper 192 words stay unused.
  sram_queue u_ram (
      .clk          (clk),
      .write_enable (ram_write_enable),
      .write_address({2'b00, ram_write_address}),
      .write_data   (ram_write_data),
      .read_enable  (ram_read_enable),
      .read_address ({2'b00, ram_read_address}),
      .read_data    (ram_read_data)
  );

  // accept a descriptor every cycle, keeping each entry until its block starts
  assign full = write_pointer == {~release_pointer[6], release_pointer[5:0]};
  assign write_ready = !full;
  assign write_taken = write_valid && write_ready;

  // write the whole descriptor as one word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
      write_pointer <= '0;
      filled_pointer <= '0;
      release_pointer <= '0;
    end else begin
      ram_write_enable <= write_taken;
      if (write_taken) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (ram_write_enable) begin
        filled_pointer <= filled_pointer + 7'd1;
      end
      if (entry_release) begin
        release_pointer <= release_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= write_pointer[5:0];
    ram_write_data <= write_word;
  end

  // Fetch the oldest filled entry into the head register. An entry counts as
  // filled from the cycle after its write, so no address is read in the cycle
  // it is written.
  assign fetch_start = fetch_step == 3'd0 && filled_pointer != fetch_pointer && (!head_valid || head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step <= '0;
      fetch_pointer <= '0;
      ram_read_enable <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch_step <= {fetch_step[1:0], fetch_start};
      ram_read_enable <= fetch_start;
      if (fetch_step[0]) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      if (fetch_step[2]) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_read_address <= fetch_pointer[5:0];
  end

  // Head word clock gate
  clock_gate u_head_word_gate (
      .clk(clk),
      .enable(fetch_step[2]),
      .test_enable(test_enable),
      .gated_clk(head_word_clk)
  );

  always_ff @(posedge head_word_clk) begin
    head_word <= ram_read_data;
  end

  // An entry shows here from its write until dispatch takes it from the head, but for
  // the one cycle between its fill and the start of its fetch when the queue was empty.
  // The read enable is the first fetch step under another name.
  assign holding = ram_write_enable || ram_read_enable || |fetch_step[2:1] || head_valid;

endmodule
