// ----------------------------------------------------------------------------
// rapla_checks_faults.sv: fault selects of the invariant check self-test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Selects
// ----------------------------------------------------------------------------
// run_checks.py edits one line of the RTL copy for each fault, so that the
// line takes its faulty form while the select of that fault is set.

package rapla_checks_fault;

  bit tag_spread   = 1'b0;
  bit queue_push   = 1'b0;
  bit queue_pop    = 1'b0;
  bit leaf_fill    = 1'b0;
  bit former_group = 1'b0;
  bit former_full  = 1'b0;
  bit former_run   = 1'b0;
  bit former_count = 1'b0;
  bit size_count   = 1'b0;
  bit size_empty   = 1'b0;
  bit size_depth   = 1'b0;
  bit buffer_reuse = 1'b0;
  bit bank_prefix  = 1'b0;
  bit bank_written = 1'b0;
  bit bank_slot    = 1'b0;
  bit bank_closed  = 1'b0;
  bit bank_access  = 1'b0;
  bit scan_tie     = 1'b0;
  bit entry_full   = 1'b0;
  bit home_address = 1'b0;

endpackage

// ----------------------------------------------------------------------------
// Plusarg
// ----------------------------------------------------------------------------

module rapla_checks_fault_select;

  string fault;

  initial begin
    if ($value$plusargs("check_fault=%s", fault)) begin
      case (fault)
        "tag_spread":   rapla_checks_fault::tag_spread   = 1'b1;
        "queue_push":   rapla_checks_fault::queue_push   = 1'b1;
        "queue_pop":    rapla_checks_fault::queue_pop    = 1'b1;
        "leaf_fill":    rapla_checks_fault::leaf_fill    = 1'b1;
        "former_group": rapla_checks_fault::former_group = 1'b1;
        "former_full":  rapla_checks_fault::former_full  = 1'b1;
        "former_run":   rapla_checks_fault::former_run   = 1'b1;
        "former_count": rapla_checks_fault::former_count = 1'b1;
        "size_count":   rapla_checks_fault::size_count   = 1'b1;
        "size_empty":   rapla_checks_fault::size_empty   = 1'b1;
        "size_depth":   rapla_checks_fault::size_depth   = 1'b1;
        "buffer_reuse": rapla_checks_fault::buffer_reuse = 1'b1;
        "bank_prefix":  rapla_checks_fault::bank_prefix  = 1'b1;
        "bank_written": rapla_checks_fault::bank_written = 1'b1;
        "bank_slot":    rapla_checks_fault::bank_slot    = 1'b1;
        "bank_closed":  rapla_checks_fault::bank_closed  = 1'b1;
        "bank_access":  rapla_checks_fault::bank_access  = 1'b1;
        "scan_tie":     rapla_checks_fault::scan_tie     = 1'b1;
        "entry_full":   rapla_checks_fault::entry_full   = 1'b1;
        "home_address": rapla_checks_fault::home_address = 1'b1;
        default:        $fatal(1, "unknown fault %s", fault);
      endcase
      $display("FAULT %s planted", fault);
    end
  end

endmodule

bind rapla_asm rapla_checks_fault_select u_checks_fault_select();
