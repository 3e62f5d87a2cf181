    task automatic run_directed(string name, output bit known);
      known = 1;
      case (name)
        default: known = 0;
      endcase
    endtask
