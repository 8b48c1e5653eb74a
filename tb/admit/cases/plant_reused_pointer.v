`default_nettype none
// Planted fault: the free list of bank 2 keeps its head when a target in it is used.
module plant_reused_pointer;
    initial begin
        wait (tb_admit.cycle == 300);
        force tb_admit.dut.targets.free_list[2].list.pop = 1'b0;
    end
endmodule
