// Head buffer. Two 64x256 banks side by side form one single-ported memory of 512-bit rows, two rows a
// head, 32 heads in arrival order. A parsed head goes straight to a working register when the buffer is
// empty and a register is free, and otherwise is taken in one cycle: its first row is written and its
// second row waits in a staging register. A buffered head's first row is read ahead into a holding
// register, and its second row is read once a working register is free, which starts the load.

module bfe_head_buffer #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Parsed heads from the input stage
  input  logic                      parsed_valid,
  output logic                      parsed_ready,
  // The destination address is not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WINDOW_BYTES*8-1:0] parsed_window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [19:0]               parsed_handle,
  input  logic                      parsed_drop,
  input  logic [6:0]                parsed_offset,

  // Dropped heads to the release queue
  output logic                      drop_valid,
  output logic [19:0]               drop_handle,
  input  logic                      drop_ready,

  // Loads into a working register and the extract shifter
  input  logic                      load_space,
  output logic                      load_start,
  output logic                      direct_waiting,
  output logic                      load_valid,
  output logic [WINDOW_BYTES*8-1:0] load_window,
  output logic [6:0]                load_offset
);

  localparam int SECOND_BITS = WINDOW_BYTES*8 - 512;
  localparam int HEADS = 32;

  // Stored first row, bytes 24 to 39 replaced by the handle and the BitString offset
  logic [511:0]         first_row;
  logic [SECOND_BITS-1:0] second_row;

  assign first_row = {parsed_window[WINDOW_BYTES*8-1 -: 192], parsed_handle, parsed_offset, 101'd0,
                      parsed_window[WINDOW_BYTES*8-321 -: 192]};
  assign second_row = parsed_window[SECOND_BITS-1:0];

  assign drop_valid = parsed_valid && parsed_drop;
  assign drop_handle = parsed_handle;

  // Buffer state
  logic [5:0] count;
  logic [4:0] write_head;
  logic [4:0] read_head;
  logic       write_second;
  logic       first_arrives;
  logic       held;
  logic       second_arrives;

  // One memory operation a cycle: the second row of a read, which starts a load, then a first row read
  // ahead, then a write. parsed_ready depends on registered state only, because the parser uses it in
  // its walk.
  logic head_waiting;
  logic read_first;
  logic read_second;
  logic write_free;
  logic write_first;
  logic buffer_idle;
  logic direct_ready;
  logic direct;

  assign head_waiting = parsed_valid && !parsed_drop;
  assign read_second = (first_arrives || held) && load_space;
  assign read_first = count != 6'd0 && !first_arrives && !held;
  assign write_free = !read_first && !read_second;
  assign buffer_idle = count == 6'd0 && !write_second && !first_arrives && !held && !second_arrives;
  assign direct_ready = buffer_idle && load_space;
  assign direct = head_waiting && direct_ready;

  // A direct load waits only for load_space, which the rewrite and the engine decide
  assign direct_waiting = head_waiting && buffer_idle;

  // A head whose first row is held still owns its second row
  assign write_first = head_waiting && !direct_ready && !write_second && write_free
                       && count + 6'(first_arrives || held) != 6'(HEADS);

  assign parsed_ready = parsed_drop ? drop_ready : direct_ready || !write_second && write_free
                        && count + 6'(first_arrives || held) != 6'(HEADS);
  assign load_start = direct || read_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 6'd0;
      write_head <= 5'd0;
      read_head <= 5'd0;
      write_second <= 1'b0;
      first_arrives <= 1'b0;
      held <= 1'b0;
      second_arrives <= 1'b0;
    end else begin
      count <= count + 6'(write_second && write_free) - 6'(read_first);
      if (write_first) begin
        write_second <= 1'b1;
      end else if (write_second && write_free) begin
        write_second <= 1'b0;
        write_head <= write_head + 5'd1;
      end
      if (read_second) begin
        read_head <= read_head + 5'd1;
      end
      first_arrives <= read_first;
      held <= (first_arrives || held) && !read_second;
      second_arrives <= read_second;
    end
  end

  // Second row of a head whose first row is written
  logic [SECOND_BITS-1:0] staged_row;
  logic                   staged_clk;

  bfe_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (write_first),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_row <= second_row;
  end

  // Banks
  logic         memory_enable;
  logic [5:0]   memory_row;
  logic [511:0] memory_write_data;
  logic [511:0] memory_read_data;

  logic         write_now;

  assign write_now = write_first || write_second && write_free;
  assign memory_enable = (read_first || read_second || write_now) && !reset;
  assign memory_row = write_now ? {write_head, write_second} : {read_head, read_second};
  assign memory_write_data = write_second ? {staged_row, {(1024 - WINDOW_BYTES*8){1'b0}}} : first_row;

  bfe_sram_64x256 u_bank_0 (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (write_now && !reset),
    .addr_in (memory_row),
    .wd_in   (memory_write_data[511:256]),
    .rd_out  (memory_read_data[511:256])
  );

  bfe_sram_64x256 u_bank_1 (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (write_now && !reset),
    .addr_in (memory_row),
    .wd_in   (memory_write_data[255:0]),
    .rd_out  (memory_read_data[255:0])
  );

  // First row of a read
  logic [511:0] held_row;
  logic         held_clk;

  bfe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (first_arrives),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= memory_read_data;
  end

  // Load bus
  // The window's select has a flop of its own, without reset, so that its thousand loads stay off
  // second_arrives, which reaches the working registers' clock gates through direct_waiting.
  logic window_from_memory;

  always_ff @(posedge clk) begin
    window_from_memory <= read_second;
  end

  assign load_valid = direct || second_arrives;
  assign load_window = window_from_memory ? {held_row, memory_read_data[511 -: SECOND_BITS]}
                                           : {first_row, second_row};
  assign load_offset = load_window[WINDOW_BYTES*8-213 -: 7];

endmodule
