// Fetch-unit and branch-unit models that drive the lookup and update ports from a program.
package btb_frontend_pkg;
  import btb_pkg::*;
  import btb_model_pkg::*;
  import btb_random_pkg::*;
  import btb_program_pkg::*;

  class btb_frontend;
    btb_program  branch_program;
    btb_random   rng;

    // knobs
    int gap_percent;
    int resolve_min;
    int resolve_span;
    int late_percent;
    int late_delay;

    // FETCH UNIT
    logic [47:0] next_addr;
    int          path;
    logic        redirect_pending;
    fetch_t      redirect_req;
    logic        offered_gap;
    logic        last_accepted;

    // BRANCH UNIT
    int          correct_path;
    logic        blocked;
    logic        mispredict_valid;
    int          mispredict_due;
    fetch_t      mispredict_req;
    int          mispredict_at;
    logic        mispredict_late;
    update_t     update_queue[$];
    int          update_due[$];
    int          last_due;

    // statistics
    int predictions;
    int correct_blocks;
    int mispredicts;
    int fetch_redirects;
    int late_redirects;
    int most_predictions_late;
    int updates_made;
    int allocations_made;

    function new(btb_program branch_program, btb_random rng);
      this.branch_program = branch_program;
      this.rng = rng;
      gap_percent = 5;
      resolve_min = 6;
      resolve_span = 10;
      late_percent = 3;
      late_delay = 110;
      restart();
    endfunction

    // Start again at the program entry, as after a core reset.
    function void restart();
      next_addr = {branch_program.entry, 2'b00};
      branch_program.pc = branch_program.entry;
      branch_program.stack.delete();
      path = 0;
      redirect_pending = 1'b0;
      offered_gap = 1'b0;
      last_accepted = 1'b1;
      correct_path = 0;
      blocked = 1'b0;
      mispredict_valid = 1'b0;
      update_queue.delete();
      update_due.delete();
      last_due = 0;
    endfunction

    static function logic prior_of(pred_t pred, int offset);
      for (int s = 0; s < 2; s++)
        if (pred.slot_valid[s] && pred.slot_cond[s] && int'(pred.slot_offset[3*s +: 3]) < offset)
          return 1'b1;
      return 1'b0;
    endfunction

    // The fetch unit follows a taken prediction of its own path in the cycle it appears.
    function void fetch_view(int tag, pred_t pred);
      if (tag != path || !pred.taken)
        return;
      path++;
      fetch_redirects++;
      redirect_pending = 1'b1;
      redirect_req = '0;
      redirect_req.addr = pred.target;
      redirect_req.redirect = 1'b1;
      redirect_req.ckpt = pred.ckpt;
      redirect_req.prior = prior_of(pred, int'(pred.offset));
      redirect_req.cond = (pred.btype == TYPE_COND);
      redirect_req.taken = 1'b1;
    endfunction

    function logic offer(int now, output fetch_t req);
      req = '0;
      if (mispredict_valid && now >= mispredict_due) begin
        mispredict_valid = 1'b0;
        path++;
        correct_path = path;
        blocked = 1'b0;
        redirect_pending = 1'b1;
        redirect_req = mispredict_req;
        if (predictions - mispredict_at > 64)
          late_redirects++;
        if (predictions - mispredict_at > most_predictions_late)
          most_predictions_late = predictions - mispredict_at;
      end
      if (redirect_pending) begin
        req = redirect_req;
        return 1'b1;
      end
      if (last_accepted)
        offered_gap = rng.chance(gap_percent);
      last_accepted = offered_gap;
      if (offered_gap)
        return 1'b0;
      req.addr = next_addr;
      return 1'b1;
    endfunction

    function int accepted(fetch_t req);
      last_accepted = 1'b1;
      if (req.redirect)
        redirect_pending = 1'b0;
      next_addr = {req.addr[47:5] + 43'd1, 5'b0};
      return path;
    endfunction

    function void push_update(int now, int delay, update_t upd);
      int due;
      due = now + delay;
      if (due < last_due)
        due = last_due;
      last_due = due;
      update_queue.push_back(upd);
      update_due.push_back(due);
      updates_made++;
      if (upd.alloc)
        allocations_made++;
    endfunction

    function logic update_ready_to_send(int now, output update_t upd);
      upd = '0;
      if (update_queue.size() == 0 || update_due[0] > now)
        return 1'b0;
      upd = update_queue[0];
      return 1'b1;
    endfunction

    function void update_sent();
      void'(update_queue.pop_front());
      void'(update_due.pop_front());
    endfunction

    // Train from one resolved branch with the facts of its block's prediction.
    function void train(int now, int delay, pred_t pred, logic [45:0] at, branch_t branch, logic taken, logic [47:0] target);
      update_t upd;
      int slot;
      upd = '0;
      upd.pc = {at, 2'b00};
      upd.btype = branch.btype;
      upd.taken = taken;
      upd.target = taken ? target : branch.target;
      upd.way = pred.way;
      upd.victim = pred.victim;
      upd.dir_index = pred.dir_index;
      slot = -1;
      for (int s = 0; s < 2; s++)
        if (pred.slot_valid[s] && pred.slot_offset[3*s +: 3] == at[2:0])
          slot = s;
      if (pred.hit && slot >= 0) begin
        upd.slot = slot[0];
        upd.weak_bias = pred.slot_weak[slot];
        push_update(now, delay, upd);
      end else if (pred.hit && taken) begin
        push_update(now, delay, upd);
      end else if (!pred.hit && taken) begin
        upd.alloc = 1'b1;
        push_update(now, delay, upd);
      end
    endfunction

    // The branch unit resolves each block of the correct path against the branch_program.
    function void branch_view(int now, int tag, logic [47:0] addr, pred_t pred, output string complaint);
      logic [42:0] block;
      int delay;
      logic wrong;
      fetch_t req;

      complaint = "";
      predictions++;
      if (blocked || tag != correct_path)
        return;
      if (addr[47:2] != branch_program.pc) begin
        complaint = $sformatf("bench: correct-path lookup %h, program expects %h", addr, {branch_program.pc, 2'b00});
        return;
      end
      correct_blocks++;
      block = addr[47:5];
      delay = resolve_min + rng.below(resolve_span);
      wrong = 1'b0;
      req = '0;
      req.redirect = 1'b1;
      req.ckpt = pred.ckpt;

      for (int f = int'(addr[4:2]); f < 8; f++) begin
        logic [45:0] at;
        logic predicted_taken;
        at = {block, f[2:0]};
        predicted_taken = pred.taken && int'(pred.offset) == f;
        if (branch_program.code.exists(at)) begin
          branch_t branch;
          logic taken;
          logic [47:0] target;
          branch = branch_program.code[at];
          taken = branch_program.execute(at, target);
          train(now, delay, pred, at, branch, taken, target);
          if (predicted_taken && taken && pred.target == target) begin
            branch_program.pc = target[47:2];
            break;
          end
          if (predicted_taken || taken) begin
            wrong = 1'b1;
            req.addr = taken ? target : {at + 46'd1, 2'b00};
            req.prior = prior_of(pred, f);
            req.cond = (branch.btype == TYPE_COND);
            req.taken = taken;
            break;
          end
        end else if (predicted_taken) begin
          wrong = 1'b1;
          req.addr = {at + 46'd1, 2'b00};
          req.prior = prior_of(pred, f);
          break;
        end
        if (f == 7)
          branch_program.pc = {block + 43'd1, 3'd0};
      end

      if (wrong) begin
        branch_program.pc = req.addr[47:2];
        mispredicts++;
        blocked = 1'b1;
        mispredict_valid = 1'b1;
        mispredict_req = req;
        mispredict_at = predictions;
        mispredict_late = rng.chance(late_percent);
        mispredict_due = now + (mispredict_late ? late_delay : delay);
      end else if (pred.taken) begin
        correct_path = path;
      end
    endfunction
  endclass

endpackage
