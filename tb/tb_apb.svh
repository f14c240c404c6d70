// ----------------------------------------------------------------------------
// tb_apb.svh : APB master, register checks and interrupt monitor
// ----------------------------------------------------------------------------

register_model regs        = new;
int            apb_timeout = 4000;

initial begin
  apb_psel    = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite  = 1'b0;
  apb_paddr   = '0;
  apb_pwdata  = '0;
  apb_pstrb   = '0;
end

// ============================================================================
// APB master
// ============================================================================

class apb_request;
  bit          write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [3:0]  strobe;
  logic [31:0] rdata;
  bit          slverr;
  int          waits;
  bit          aborted;
  bit          done;
  bit          core_steady;
  realtime     start;
endclass

// A write that crosses needs a round trip through both synchronizers, so it
// can never complete in fewer than two wait states while the engine is out
// of reset. The engine counts as out of reset 60 ns after rst_n rises.
realtime core_rise_time = 0.0;
realtime core_fall_time = 0.0;

always @(rst_n) begin
  if (rst_n === 1'b1) core_rise_time = $realtime;
  else                core_fall_time = $realtime;
end

function automatic bit crossing_register(logic [11:0] addr);
  return addr inside {REG_DCERSTSZ, REG_DCERSTBA, REG_DCERSTBAH, REG_DCERDP, REG_DCERDPH, REG_DCCTRL, REG_DCPORTSC,
                      REG_DCCP, REG_DCCPH, REG_DCDDI1, REG_DCDDI2, REG_PORTSEL};
endfunction

apb_request apb_queue[$];
bit         apb_busy = 0;

// One process drives every transfer, on the falling edge of pclk
initial begin
  apb_request request;
  forever begin
    @(posedge pclk);
    if (apb_queue.size() != 0 && presetn === 1'b1) begin
      request = apb_queue.pop_front();
      apb_busy = 1;
      @(negedge pclk);
      request.start = $realtime;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request.write;
      apb_paddr   = request.addr;
      apb_pwdata  = request.wdata;
      apb_pstrb   = request.write ? request.strobe : 4'h0;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      request.waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && request.waits < apb_timeout && presetn === 1'b1) begin
        request.waits++;
        @(posedge pclk);
      end

      // presetn resets the master too, which drops the transfer
      request.aborted = presetn !== 1'b1;
      if (request.waits >= apb_timeout)
        fail($sformatf("APB %s of %h never completed", request.write ? "write" : "read", request.addr));
      if (fabric_trace)
        $display("TRACE %0d apb %s %h data %h waits %0d", edge_count, request.write ? "write" : "read", request.addr,
                 request.write ? request.wdata : apb_prdata, request.waits);
      request.rdata  = apb_prdata;
      request.slverr = apb_pslverr;
      request.core_steady = rst_n === 1'b1 && core_rise_time + 60.0 < request.start && core_fall_time < request.start;
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwdata  = $urandom;
      request.done = 1;
      apb_busy     = 0;
    end
  end
end

task automatic apb_run(apb_request request);
  apb_queue.push_back(request);
  while (!request.done) @(posedge pclk);
endtask

function automatic apb_request apb_make(bit write, logic [11:0] addr, logic [31:0] value, logic [3:0] strobe);
  apb_request request;
  request = new;
  request.write         = write;
  request.addr          = addr;
  request.wdata         = value;
  request.strobe        = strobe;
  return request;
endfunction

function automatic void reg_write_check(apb_request request, bit expect_error);
  if (request.aborted) return;
  check(request.slverr === expect_error, $sformatf("write of %h to %h: pslverr %b, expected %b",
                                                   request.wdata, request.addr, request.slverr, expect_error));
  if (request.addr == REG_DCDB || request.addr == REG_INTEN)
    check(request.waits == 0, $sformatf("write to %h took %0d wait states, none expected", request.addr, request.waits));
  if (crossing_register(request.addr) && !expect_error && request.core_steady)
    check(request.waits >= 2, $sformatf("write to %h completed after %0d wait states, before its crossing could return",
                                        request.addr, request.waits));
endfunction

function automatic void reg_read_check(apb_request request);
  if (request.aborted) return;
  check(request.waits == 0, $sformatf("read of %h took %0d wait states, none expected", request.addr, request.waits));
  check(request.slverr === (request.addr >= REG_LIMIT), $sformatf("read of %h: pslverr %b", request.addr, request.slverr));
endfunction

function automatic void reg_value_check(apb_request request);
  logic [31:0] want;
  logic [31:0] care;
  if (request.aborted) return;
  regs.expect_read(request.addr, want, care);
  check(((request.rdata ^ want) & care) == 0,
        $sformatf("register %h reads %h, expected %h under mask %h", request.addr, request.rdata, want, care));
endfunction

// ============================================================================
// Interrupt monitor
// ============================================================================

// irq must follow INTEN and the pending level within the grace period
localparam int IRQ_GRACE = 16;

bit  irq_check_on     = 0;
int  irq_wrong        = 0;
bit  irq_prev         = 0;
bit  irq_want_prev    = 0;

always @(posedge pclk) begin
  bit want;
  if (presetn !== 1'b1 || !irq_check_on) begin
    irq_wrong = 0;
  end else begin
    want = regs.inten && events_posted > events_consumed;
    if (irq !== want && want == irq_want_prev) irq_wrong++;
    else                                       irq_wrong = 0;
    irq_want_prev = want;
    if (irq_wrong == IRQ_GRACE)
      fail($sformatf("irq is %b for %0d pclk cycles with INTEN %0d, %0d events posted and %0d consumed",
                     irq, IRQ_GRACE, regs.inten, events_posted, events_consumed));
    if (fabric_trace && (irq === 1'b1) != irq_prev)
      $display("TRACE %0d irq %b posted %0d consumed %0d written %0d", edge_count, irq, events_posted, events_consumed, events_written);
    if (irq === 1'b1 && !irq_prev) begin
      // The engine's DCERDP is at least the last one whose write completed
      check(events_posted > events_released && events_written >= events_posted,
            $sformatf("irq rose with %0d events written, %0d posted and %0d consumed by a completed DCERDP write",
                      events_written, events_posted, events_released));
    end
  end
  irq_prev = (irq === 1'b1);
end

// ============================================================================
// APB reset checks
// ============================================================================

int apb_reset_edges = 0;

always @(posedge pclk)
  if (fabric_trace && (apb_psel || presetn !== 1'b1))
    $display("TRACE %0d pclk presetn %b psel %b penable %b pwrite %b paddr %h pready %b", edge_count, presetn, apb_psel,
             apb_penable, apb_pwrite, apb_paddr, apb_pready);

always @(posedge pclk) begin
  if (presetn !== 1'b1) begin
    if (apb_reset_edges != 0)
      check(apb_pready !== 1'b1, "apb_pready is 1 during presetn");
    apb_reset_edges++;
  end else begin
    apb_reset_edges = 0;
  end
end
