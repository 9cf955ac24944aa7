`timescale 1ns/1ps
// Meander loop results, shared by the probes and the testbench
package tb_meander;
  typedef struct {
    int     block;
    bit     dependent;
    longint ready_cycle;
  } s1_form_t;

  // Only the loop check binds the probes, to the RTL, so every other build
  // leaves bound at 0 and reports no figure.
  bit       bound = 1'b0;
  int       formed = 0;
  int       reads = 0;
  int       waits = 0;
  int       worst = -1;
  int       worst_gap = -1;
  int       least_margin = -1;
  longint   decisions[$];
  s1_form_t forms[$];

  function automatic void clear();
    decisions.delete();
    forms.delete();
  endfunction
endpackage
