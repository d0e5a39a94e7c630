library (top_model_skewed) {
  comment : "Written by tests/cases/top_model_skewed.py";
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (lrm_top) {
    pin("adm_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("600.90000");
        }
        fall_constraint(scalar) {
          values("597.90000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-564.90000");
        }
        fall_constraint(scalar) {
          values("-567.90000");
        }
      }
    }
    pin("ret_em_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("480.70000");
        }
        fall_constraint(scalar) {
          values("477.70000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-453.70000");
        }
        fall_constraint(scalar) {
          values("-456.70000");
        }
      }
    }
    pin("rel_credit") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("608.00000");
        }
        fall_constraint(scalar) {
          values("605.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-584.00000");
        }
        fall_constraint(scalar) {
          values("-587.00000");
        }
      }
    }
    pin("ahb_hsel") {
      direction : input;
      timing() {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("81.00000");
        }
        fall_constraint(scalar) {
          values("78.00000");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-53.00000");
        }
        fall_constraint(scalar) {
          values("-56.00000");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("657.00000");
        }
        fall_constraint(scalar) {
          values("654.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-620.00000");
        }
        fall_constraint(scalar) {
          values("-623.00000");
        }
      }
    }
    pin("adm_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("945.00000,949.00000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("943.00000,946.00000");
        }
      }
    }
    pin("ret_em_credit") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("1025.50000,1029.50000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("1023.50000,1026.50000");
        }
      }
    }
    pin("rel_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("1017.60000,1021.60000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("1015.60000,1018.60000");
        }
      }
    }
    pin("ahb_hresp") {
      direction : output;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("515.60000,519.60000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("513.60000,516.60000");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("999.20000,1003.20000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("997.20000,1000.20000");
        }
      }
    }
  }
}
