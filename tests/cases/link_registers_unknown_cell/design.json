{
  "modules": {
    "quartz_acq": {
      "attributes": {},
      "ports": {
        "adc0_link_up": {"direction": "input", "bits": [2]},
        "clk": {"direction": "input", "bits": [3]}
      },
      "cells": {
        "$driver$u_link.stage1": {
          "type": "$aldff",
          "parameters": {"WIDTH": "1"},
          "port_directions": {"CLK": "input", "ALOAD": "input", "AD": "input", "D": "input", "Q": "output"},
          "connections": {"CLK": [3], "ALOAD": [2], "AD": ["0"], "D": ["1"], "Q": [4]}
        },
        "u_control.glitch": {
          "type": "$delay_line",
          "parameters": {},
          "port_directions": {"A": "input", "Y": "output"},
          "connections": {"A": [4], "Y": [5]}
        },
        "$driver$u_control.phase": {
          "type": "$aldff",
          "parameters": {"WIDTH": "1"},
          "port_directions": {"CLK": "input", "ALOAD": "input", "AD": "input", "D": "input", "Q": "output"},
          "connections": {"CLK": [3], "ALOAD": ["1"], "AD": ["0"], "D": [5], "Q": [6]}
        }
      },
      "netnames": {
        "u_link.stage1": {"hide_name": 0, "bits": [4]},
        "u_control.glitch": {"hide_name": 0, "bits": [5]},
        "u_control.phase": {"hide_name": 0, "bits": [6]}
      }
    }
  }
}
