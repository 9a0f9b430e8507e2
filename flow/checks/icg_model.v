// Clock gate with the kit cell's name and pins, as a latch and an AND gate.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // The latch is open while CLK is low, so the enable that the rising edge
    // sees holds through the whole high phase.
    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
