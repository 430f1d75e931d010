// Fail logger: stamps each fail record and passes it to the fail link through a 256-entry buffer.
// A new record goes to the two-entry output buffer if it has room, else into the single-port fail buffer if that
// is not full, else it is dropped and counted. The fail buffer is read only in cycles without a new record and
// only when the output buffer will have room for the word one cycle later, so the memory never reads and writes in
// one cycle and no record is lost between the memory and the pins. fail_valid and fail_data come from registers.
module apg_flog
  import apg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_start,
  input  logic [2:0]          slice_id,

  // compare result, edge u+1
  input  logic                rec_valid,
  input  logic [READ_W-1:0]   rec_map,
  input  logic [ADDR_W-1:0]   rec_paddr,
  input  logic [PC_W-1:0]     rec_pc,

  // status
  input  logic                drop_count_clr,
  input  logic                overflow_clr,
  output logic [15:0]         drop_count,
  output logic                log_overflow,

  // fail link
  input  logic                fail_idle,
  output logic                fail_valid,
  input  logic                fail_ready,
  output logic [RECORD_W-1:0] fail_data
);

  localparam int PTR_W = 9;

  logic [7:0]          sequence_q;
  logic [RECORD_W-1:0] record;

  // fail buffer, pointers with a wrap bit
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic                buffer_empty;
  logic                buffer_full;
  logic                buffer_write;
  logic                buffer_read;
  logic                read_pending;
  logic [RECORD_W-1:0] buffer_rdata;

  // output buffer: the head drives the pins, the skid holds a second entry
  logic                head_valid;
  logic                skid_valid;
  logic [RECORD_W-1:0] skid_data;
  logic                room;
  logic                to_output;
  logic                dropped;
  logic                take;
  logic                head_free;
  logic                first_valid;
  logic [RECORD_W-1:0] first_data;
  logic                second_valid;
  logic [RECORD_W-1:0] skid_next;

  // Record stamp
  assign record = {sequence_q, slice_id, rec_pc, rec_paddr, rec_map};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      sequence_q <= '0;
    end else if (rec_valid) begin
      sequence_q <= sequence_q + 1'b1;
    end
  end

  // Placement of a new record
  // Room is judged from registers alone, without this cycle's fail_ready, so that the late ready input steers
  // only the output registers. A word read from the fail buffer in the last cycle counts as already held. With
  // fail_ready high every entry leaves in the cycle after it arrives, so the skid stays empty, the fail buffer
  // is never written and a record in every cycle goes out in the next.
  assign room = !skid_valid && !(head_valid && read_pending);
  assign to_output = rec_valid && room;
  assign buffer_write = rec_valid && !room && !buffer_full;
  assign dropped = rec_valid && !room && buffer_full;
  assign buffer_read = !rec_valid && room && !buffer_empty;

  // Fail buffer
  assign buffer_empty = (write_ptr == read_ptr);
  assign buffer_full = (write_ptr == {~read_ptr[PTR_W-1], read_ptr[PTR_W-2:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_pending <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(buffer_write);
      read_ptr <= read_ptr + PTR_W'(buffer_read);
      read_pending <= buffer_read;
    end
  end

  apg_ram_256x128 u_buffer (
    .clk   (clk),
    .ce    (buffer_write | buffer_read),
    .we    (buffer_write),
    .addr  (rec_valid ? write_ptr[PTR_W-2:0] : read_ptr[PTR_W-2:0]),
    .wdata (record),
    .rdata (buffer_rdata)
  );

  // Output buffer
  // Arrivals in one cycle are the word read in the last cycle (first) and the new record (second if both). The
  // room rule above keeps the held entries and the arrivals at two or fewer, and the skid is only in use while
  // the head is. The skid never takes the buffer word in a cycle in which a new record goes out, so its data
  // select needs no fail_ready, which steers only the load enables.
  assign take = fail_valid && fail_ready;
  assign head_free = !head_valid || take;
  assign first_valid = read_pending || to_output;
  assign first_data = read_pending ? buffer_rdata : record;
  assign second_valid = read_pending && to_output;
  assign skid_next = to_output ? record : buffer_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fail_data <= '0;
    end else if (head_free) begin
      head_valid <= skid_valid || first_valid;
      fail_data <= skid_valid ? skid_data : first_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (head_free && !skid_valid) begin
      skid_valid <= second_valid;
      skid_data <= skid_next;
    end else if (head_free || !skid_valid) begin
      skid_valid <= first_valid;
      skid_data <= skid_next;
    end
  end

  // The clamp holds fail_valid low while the slice is in reset or pclk is not running.
  assign fail_valid = head_valid && !fail_idle;

  // Drop count and overflow flag
  // A drop and a clear of the flag in one cycle leave the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n || drop_count_clr) begin
      drop_count <= '0;
    end else if (dropped && !(&drop_count)) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_overflow <= 1'b0;
    end else begin
      log_overflow <= dropped || (log_overflow && !overflow_clr);
    end
  end

endmodule
