// Per-slot deferred-fault rings with a prefetched head entry.
module vlu_fault_queue (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  flush,

  // Writes from issue
  input  logic                  fault_write,
  input  logic                  fault_write_slot,
  input  logic [45:0]           fault_write_entry,
  output logic [1:0]            fault_free,
  output logic                  fault_filled,           // a ring became full, registered

  // Head entries for commit
  output logic [1:0]            fault_head_valid,
  output logic [1:0]            fault_head_seq,
  output logic [1:0][9:0]       fault_head_element,
  output logic [1:0][1:0]       fault_head_cause,
  input  logic [1:0]            fault_pop,

  // Ports of u_fault_queue[1:0]
  output logic [1:0]            fault_queue_enable,
  output logic [1:0]            fault_queue_write,
  output logic [1:0][4:0]       fault_queue_address,
  output logic [1:0][45:0]      fault_queue_write_data,
  input  logic [1:0][45:0]      fault_queue_read_data
);

  // RING POINTERS
  logic [1:0][5:0] tail;
  logic [1:0][5:0] head;
  logic [1:0][5:0] used;
  logic [1:0]      write_now;
  logic [1:0]      read_now;
  logic [1:0]      read_pending;

  // A write has the port first. The head entry is read ahead into a register, and its row is
  // free again from then on.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      used[slot] = tail[slot] - head[slot];
      fault_free[slot] = !used[slot][5];
      write_now[slot] = fault_write && fault_write_slot == 1'(slot) && !flush;
      read_now[slot] = !write_now[slot] && used[slot] != 6'd0
                       && !fault_head_valid[slot] && !read_pending[slot];
      fault_queue_enable[slot] = write_now[slot] || read_now[slot];
      fault_queue_write[slot] = write_now[slot];
      fault_queue_address[slot] = write_now[slot] ? tail[slot][4:0] : head[slot][4:0];
      fault_queue_write_data[slot] = fault_write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (core_reset || flush) begin
        tail[slot] <= '0;
        head[slot] <= '0;
        read_pending[slot] <= 1'b0;
        fault_head_valid[slot] <= 1'b0;
      end else begin
        if (write_now[slot]) begin
          tail[slot] <= tail[slot] + 6'd1;
        end
        if (read_now[slot]) begin
          head[slot] <= head[slot] + 6'd1;
        end
        read_pending[slot] <= read_now[slot];
        if (read_pending[slot]) begin
          fault_head_valid[slot] <= 1'b1;
        end else if (fault_pop[slot]) begin
          fault_head_valid[slot] <= 1'b0;
        end
      end

      if (read_pending[slot]) begin
        fault_head_seq[slot] <= fault_queue_read_data[slot][45];
        fault_head_element[slot] <= fault_queue_read_data[slot][44:35];
        fault_head_cause[slot] <= fault_queue_read_data[slot][34:33];
      end
    end
  end

  // RING FULL EVENT
  // Nothing reads the event until the FQ_FULL change of the next stepping, which rewires spares
  // to this flop, so it is kept through synthesis.
  (* keep *) logic ring_filled;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_filled <= 1'b0;
    end else begin
      ring_filled <= (write_now[0] && used[0] == 6'd31) || (write_now[1] && used[1] == 6'd31);
    end
  end

  assign fault_filled = ring_filled;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(fault_write && !flush && !fault_free[fault_write_slot]));
      assert (!(fault_pop[0] && !fault_head_valid[0]));
      assert (!(fault_pop[1] && !fault_head_valid[1]));
    end
  end

endmodule
