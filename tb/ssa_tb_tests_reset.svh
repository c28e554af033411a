// Directed tests: reset area. Included inside module ssa_tb.

  task automatic reset_tests(input string name, output bit known);
    known = 0;
    case (name)
      default: ;
    endcase
  endtask
