module step_lemma (
    input [1:0] slice_end,
    input [1:0] active
);

    // the step that ends a slice also stops the sequencer
    always @* step_lemma: assert (!(slice_end & active));

endmodule

bind syntax_sequencer step_lemma u_step_lemma (
    .slice_end({step_slice_end[1], step_slice_end[0]}),
    .active({step_active[1], step_active[0]})
);
