// Directed tests: link area. Included inside module ssa_tb.

  task automatic link_tests(input string name, output bit known);
    known = 0;
    case (name)
      default: ;
    endcase
  endtask
