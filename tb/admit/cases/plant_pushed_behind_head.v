`default_nettype none
// Planted fault: free list 3 reads an entry pushed behind a single head from the RAM at the edge that writes it.
module plant_pushed_behind_head;
    initial begin
        wait (tb_admit_targets_compare.cycle == 1000);
        force tb_admit_targets_compare.dut.free_list[3].list.use_pushed = 1'b0;
    end
endmodule

`default_nettype wire
