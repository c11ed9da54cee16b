// Descriptor queue

module descriptor_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_valid,
    input  logic [31:0] write_word0,
    input  logic [31:0] write_word1,
    output logic        write_ready,
    output logic        head_valid,
    output logic [31:0] head_word0,
    output logic [31:0] head_word1,
    input  logic        head_pop,
    input  logic        entry_release
);

  logic        ram_write_enable;
  logic [7:0]  ram_write_address;
  logic [31:0] ram_write_data;
  logic        ram_read_enable;
  logic [7:0]  ram_read_address;
  logic [31:0] ram_read_data;
  logic        second_pending;
  logic [31:0] second_word;
  logic [6:0]  write_pointer;
  logic [6:0]  filled_pointer;
  logic [6:0]  fetch_pointer;
  logic [6:0]  release_pointer;
  logic [3:0]  fetch_step;
  logic        full;
  logic        write_taken;
  logic        fetch_start;

  sram_queue u_ram (
      .clk          (clk),
      .write_enable (ram_write_enable),
      .write_address(ram_write_address),
      .write_data   (ram_write_data),
      .read_enable  (ram_read_enable),
      .read_address (ram_read_address),
      .read_data    (ram_read_data)
  );

  // accept a descriptor every other cycle, keeping each entry until its block starts
  assign full = write_pointer == {~release_pointer[6], release_pointer[5:0]};
  assign write_ready = !second_pending && !full;
  assign write_taken = write_valid && write_ready;

  // write word 0, then word 1 the cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
      second_pending <= 1'b0;
      write_pointer <= '0;
      filled_pointer <= '0;
      release_pointer <= '0;
    end else begin
      ram_write_enable <= write_taken || second_pending;
      second_pending <= write_taken;
      if (write_taken) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (second_pending) begin
        filled_pointer <= filled_pointer + 7'd1;
      end
      if (entry_release) begin
        release_pointer <= release_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      ram_write_address <= {ram_write_address[7:2], 2'b01};
      ram_write_data <= second_word;
    end else begin
      ram_write_address <= {write_pointer[5:0], 2'b00};
      ram_write_data <= write_word0;
    end
    if (write_taken) begin
      second_word <= write_word1;
    end
  end

  // Fetch the oldest filled entry into the head registers. An entry counts as
  // filled from the cycle after its word 1 write, so no address is read in the
  // cycle it is written.
  assign fetch_start = fetch_step == 4'd0 && filled_pointer != fetch_pointer && (!head_valid || head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step <= '0;
      fetch_pointer <= '0;
      ram_read_enable <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch_step <= {fetch_step[2:0], fetch_start};
      ram_read_enable <= fetch_start || fetch_step[0];
      if (fetch_step[0]) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      if (fetch_step[3]) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      ram_read_address <= {fetch_pointer[5:0], 2'b00};
    end else begin
      ram_read_address <= {fetch_pointer[5:0], 2'b01};
    end
    if (fetch_step[2]) begin
      head_word0 <= ram_read_data;
    end
    if (fetch_step[3]) begin
      head_word1 <= ram_read_data;
    end
  end

endmodule
