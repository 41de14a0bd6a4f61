    task run_judge_test(string name, output bit found);
      found = 1;
      case (name)
        default: found = 0;
      endcase
    endtask
