// Evora-APG sequencer: microcode memories, next-PC loop, loop counters, return stack and run control
// Both microcode banks read the same word every cycle and a registered bank bit picks one output, which
// is the issued instruction. Its fields are decoded in parallel into the selects of AND-OR muxes whose
// candidates, all but the target field, come from registers (PC, loop starts, stack top, and PC + 1 by an
// incrementer on the PC register); the conditions are registered too, so the loop from the memory outputs
// back to their address pins stays a few gates deep. Run control starts, ends and drains a program.
module apg_seq
  import apg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // start and stop
  input  logic                ctl_start,
  input  logic                ctl_stop,
  input  logic [PC_W-1:0]     start_pc,

  // compare result, edge u+1
  input  logic                fail_q2,

  // software flags
  input  logic                flags_we,
  input  logic [3:0]          flags_wdata,
  output logic [3:0]          flags,

  // STATUS bits 1 to 5 clear
  input  logic [4:0]          status_clr,

  // host access to the microcode
  input  logic                mc_req,
  input  logic                mc_we,
  input  logic [PC_W-1:0]     mc_addr,
  input  logic [127:0]        mc_wdata,
  output logic [127:0]        mc_rdata,

  // issued instruction, edge t+1
  output logic                issue_q1,
  output logic [PC_W-1:0]     pc_q1,
  output logic [127:0]        inst_q1,
  output logic                vmem_ren,
  output logic [7:0]          vmem_addr,
  output logic                dut_drop,

  // run state
  output logic                run_start,
  output logic                busy,
  output logic                done,
  output logic                stopped,
  output logic                overflow,
  output logic                underflow,
  output logic                sticky,
  output logic [31:0]         issue_count,
  output logic [31:0]         run_cycles
);

  // cycles of busy after the last issue: the longest compare in flight is 5 + 31 + 3 cycles
  localparam int DRAIN_CYCLES = 40;

  // instruction bits that a later stage reads; 127:116 are reserved
  localparam int USED_W = 116;

  // run control
  logic                start_q;
  logic                stop_q;
  logic                issuing;
  logic                busy_q;
  logic [5:0]          drain;
  logic                end_now;

  // microcode memories
  logic [PC_W-1:0]     mem_addr;
  logic                mem_ce;
  logic                mem_we0;
  logic                mem_we1;
  logic                bank_q;
  logic                bank_flow_q;
  logic [127:0]        bank0_rdata;
  logic [127:0]        bank1_rdata;
  logic [I_COUNT-1:0]  flow_fields;
  logic [127:0]        inst;

  // program counter
  logic [PC_W-1:0]     pc;
  logic [PC_W-1:0]     pc_plus1;

  // instruction fields
  logic [3:0]          flow;
  logic [2:0]          cond;
  logic                cond_inv;
  logic [PC_W-1:0]     target;
  logic [1:0]          loop_idx;
  logic                loop_load;
  logic [CNT_W-1:0]    count;
  logic [3:0]          flag_set;
  logic [3:0]          flag_clr;

  // flow decode
  logic                is_jump;
  logic                is_call;
  logic                is_return;
  logic                is_loop;
  logic                is_wait;
  logic                is_halt;

  // conditions
  logic                fail_q3;
  logic                sticky_q;
  logic [3:0]          flags_q;
  logic [7:0]          cond_source;
  logic                zero_sel;
  logic                taken;

  // next-PC selects
  logic                pick_plus1;
  logic                pick_plus1_not;
  logic                pick_target;
  logic                pick_loop;
  logic                pick_stack;
  logic                pick_hold;
  logic [PC_W-1:0]     next_taken;
  logic [PC_W-1:0]     next_not;
  logic                host_sel;
  logic                idle_sel;
  logic                run_taken;
  logic                run_not;

  // loop counters
  logic [CNT_W-1:0]    loop_count [LOOPS];
  logic [PC_W-1:0]     loop_start [LOOPS];
  logic [LOOPS-1:0]    loop_zero;
  logic [PC_W-1:0]     loop_start_sel;

  // return stack, entry 0 on top
  logic [PC_W-1:0]     stack [STACK_DEPTH];
  logic [STACK_DEPTH-1:0] stack_used;
  logic                push;
  logic                pop;
  logic                overflow_now;
  logic                underflow_now;

  // stage 2
  logic [USED_W-1:0]   inst_used_q;

  // status
  logic                done_q;
  logic                stopped_q;
  logic                overflow_q;
  logic                underflow_q;

  // start and stop inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      start_q <= ctl_start;
      stop_q <= ctl_stop;
    end
  end

  // start pulse
  // The memories capture START_PC at the edge that ends this cycle; a start while busy is ignored.
  assign run_start = start_q & ~busy_q;

  // microcode memories
  // A host access never meets a run: the registers refuse it while busy, which includes the start cycle.
  assign mem_ce = mc_req | issuing | run_start;
  assign mem_we0 = mc_req & mc_we & ~mc_addr[PC_W-1];
  assign mem_we1 = mc_req & mc_we & mc_addr[PC_W-1];

  apg_ram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we0),
    .addr  (mem_addr[7:0]),
    .wdata (mc_wdata),
    .rdata (bank0_rdata)
  );

  apg_ram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we1),
    .addr  (mem_addr[7:0]),
    .wdata (mc_wdata),
    .rdata (bank1_rdata)
  );

  // bank select
  // A second copy of the bank bit drives only the muxes of the flow fields, so the loop sees a light select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
      bank_flow_q <= 1'b0;
    end else begin
      bank_q <= mem_addr[PC_W-1];
      bank_flow_q <= mem_addr[PC_W-1];
    end
  end

  assign flow_fields = bank_flow_q ? bank1_rdata[I_COUNT-1:0] : bank0_rdata[I_COUNT-1:0];
  assign inst = {bank_q ? bank1_rdata[127:I_COUNT] : bank0_rdata[127:I_COUNT], flow_fields};
  assign mc_rdata = inst;

  // instruction fields
  assign flow = flow_fields[I_FLOW +: 4];
  assign cond = flow_fields[I_COND +: 3];
  assign cond_inv = flow_fields[I_COND_INV];
  assign target = flow_fields[I_TARGET +: PC_W];
  assign loop_idx = flow_fields[I_LOOP_IDX +: 2];
  assign loop_load = flow_fields[I_LOOP_LOAD];
  assign count = inst[I_COUNT +: CNT_W];
  assign flag_set = inst[I_FLAG_SET +: 4];
  assign flag_clr = inst[I_FLAG_CLR +: 4];

  // flow decode
  assign is_jump = flow == FLOW_JUMP;
  assign is_call = flow == FLOW_CALL;
  assign is_return = flow == FLOW_RETURN;
  assign is_loop = flow == FLOW_LOOP;
  assign is_wait = flow == FLOW_WAIT;
  assign is_halt = flow == FLOW_HALT;

  // condition select
  assign zero_sel = loop_zero[loop_idx];
  assign cond_source[COND_ALWAYS] = 1'b1;
  assign cond_source[COND_FLAG0] = flags_q[0];
  assign cond_source[COND_FLAG1] = flags_q[1];
  assign cond_source[COND_FLAG2] = flags_q[2];
  assign cond_source[COND_FLAG3] = flags_q[3];
  assign cond_source[COND_STICKY] = sticky_q;
  assign cond_source[COND_FAIL] = fail_q3;
  assign cond_source[COND_ZERO] = zero_sel;
  assign taken = cond_source[cond] ^ cond_inv;

  // next PC if the condition holds, and if not, one-hot AND-OR
  // The condition is the deepest decode, so it picks between the two at the last level. HALT and the
  // codes that act as NEXT take PC + 1; the word fetched after an end is not issued.
  assign loop_start_sel = loop_start[loop_idx];
  assign pick_target = is_jump | is_call;
  assign pick_stack = is_return;
  assign pick_loop = is_loop & ~zero_sel;
  assign pick_hold = is_wait;
  assign pick_plus1 = ~(is_jump | is_call | is_return | pick_loop);
  assign pick_plus1_not = ~(is_wait | pick_loop);

  assign next_taken = ({PC_W{pick_plus1}} & pc_plus1)
                    | ({PC_W{pick_target}} & target)
                    | ({PC_W{pick_loop}} & loop_start_sel)
                    | ({PC_W{pick_stack}} & stack[0]);
  assign next_not = ({PC_W{pick_plus1_not}} & pc_plus1)
                  | ({PC_W{pick_loop}} & loop_start_sel)
                  | ({PC_W{pick_hold}} & pc);

  // memory address: host, START_PC or the running program
  assign host_sel = mc_req;
  assign idle_sel = ~mc_req & ~issuing;
  assign run_taken = ~mc_req & issuing & taken;
  assign run_not = ~mc_req & issuing & ~taken;
  assign mem_addr = ({PC_W{host_sel}} & mc_addr)
                  | ({PC_W{idle_sel}} & start_pc)
                  | ({PC_W{run_taken}} & next_taken)
                  | ({PC_W{run_not}} & next_not);

  // program counter
  // PC follows the memory address; it matters only while issuing, when the host is shut out. PC + 1
  // comes from the PC register and settles long before the instruction's selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
    end else begin
      pc <= mem_addr;
    end
  end

  assign pc_plus1 = pc + 1'b1;

  // run end
  assign overflow_now = issuing & is_call & taken & stack_used[STACK_DEPTH-1];
  assign underflow_now = issuing & is_return & taken & ~stack_used[0];
  assign end_now = (issuing & (is_halt | stop_q)) | overflow_now | underflow_now;

  // issue window and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      busy_q <= 1'b0;
      drain <= '0;
    end else begin
      issuing <= run_start | (issuing & ~end_now);
      busy_q <= run_start | issuing | (drain != '0);
      if (end_now) begin
        drain <= 6'(DRAIN_CYCLES - 1);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  assign busy = busy_q | start_q;

  // loop counters
  // A load wins over a LOOP of the same instruction, which decides on the old zero state.
  for (genvar k = 0; k < LOOPS; k++) begin : g_loop
    logic load;
    logic decrement;

    assign load = issuing & loop_load & (loop_idx == 2'(k));
    assign decrement = issuing & is_loop & (loop_idx == 2'(k)) & ~loop_zero[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loop_count[k] <= '0;
        loop_start[k] <= '0;
        loop_zero[k] <= 1'b1;
      end else if (run_start) begin
        loop_count[k] <= '0;
        loop_start[k] <= '0;
        loop_zero[k] <= 1'b1;
      end else if (load) begin
        loop_count[k] <= count;
        loop_start[k] <= pc_plus1;
        loop_zero[k] <= count == '0;
      end else if (decrement) begin
        loop_count[k] <= loop_count[k] - 1'b1;
        loop_zero[k] <= loop_count[k] == CNT_W'(1);
      end
    end
  end

  // return stack occupancy
  // An overflowing call or underflowing return ends the program and the next start empties the stack,
  // so neither needs a guard here.
  assign push = issuing & is_call & taken;
  assign pop = issuing & is_return & taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_used <= '0;
    end else if (run_start) begin
      stack_used <= '0;
    end else if (push) begin
      stack_used <= {stack_used[STACK_DEPTH-2:0], 1'b1};
    end else if (pop) begin
      stack_used <= {1'b0, stack_used[STACK_DEPTH-1:1]};
    end
  end

  // return stack entries
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_stack
    logic [PC_W-1:0] pushed;
    logic [PC_W-1:0] popped;

    if (i == 0) begin : g_top
      assign pushed = pc_plus1;
    end else begin : g_inner
      assign pushed = stack[i-1];
    end

    if (i == STACK_DEPTH - 1) begin : g_bottom
      assign popped = '0;
    end else begin : g_upper
      assign popped = stack[i+1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stack[i] <= '0;
      end else if (push) begin
        stack[i] <= pushed;
      end else if (pop) begin
        stack[i] <= popped;
      end
    end
  end

  // fail transport register and sticky fail flag
  // A fail and a clear in one cycle leave the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q3 <= 1'b0;
      sticky_q <= 1'b0;
    end else begin
      fail_q3 <= fail_q2;
      sticky_q <= fail_q3 | (sticky_q & ~status_clr[4] & ~run_start & ~(issuing & inst[I_CLR_STICKY]));
    end
  end

  // software flags
  // The instruction's set and clear win over a host write for the bits they name; set wins over clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= ((flags_we ? flags_wdata : flags_q) & ~({4{issuing}} & flag_clr)) | ({4{issuing}} & flag_set);
    end
  end

  assign flags = flags_q;

  // status, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      stopped_q <= 1'b0;
      overflow_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      done_q <= (issuing & is_halt) | (done_q & ~status_clr[0] & ~run_start);
      stopped_q <= (issuing & stop_q) | (stopped_q & ~status_clr[1] & ~run_start);
      overflow_q <= overflow_now | (overflow_q & ~status_clr[2]);
      underflow_q <= underflow_now | (underflow_q & ~status_clr[3]);
    end
  end

  assign done = done_q;
  assign stopped = stopped_q;
  assign overflow = overflow_q;
  assign underflow = underflow_q;
  assign sticky = sticky_q;

  // stage-2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q1 <= 1'b0;
      pc_q1 <= '0;
      inst_used_q <= '0;
      dut_drop <= 1'b0;
    end else begin
      issue_q1 <= issuing;
      pc_q1 <= pc;
      inst_used_q <= inst[USED_W-1:0];
      dut_drop <= issuing & inst[I_DUT_DROP];
    end
  end

  assign inst_q1 = {{(128 - USED_W){1'b0}}, inst_used_q};

  // vector memory read, from the issued instruction
  assign vmem_ren = issuing & inst[I_VSEL];
  assign vmem_addr = inst[I_VADDR +: 8];

  // issue and run counters, saturating
  // RUN_CYCLES counts the cycles of the issue window, ISSUE_COUNT the instructions that reach stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
      run_cycles <= '0;
    end else if (run_start) begin
      issue_count <= '0;
      run_cycles <= '0;
    end else begin
      if (issue_q1 && issue_count != '1) begin
        issue_count <= issue_count + 1'b1;
      end
      if (issuing && run_cycles != '1) begin
        run_cycles <= run_cycles + 1'b1;
      end
    end
  end

endmodule
