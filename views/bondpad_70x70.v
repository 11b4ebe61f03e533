// Behavioural view of the platform's bond pad, which is metal only
module bondpad_70x70 (
  input pad
);
endmodule
