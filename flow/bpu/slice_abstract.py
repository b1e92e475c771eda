#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_abstract.py
# Floorplan-stage LEF and Liberty of the slice
# ----------------------------------------------------------------------------
# The arcs are budgets, not measurements: the top is placed on them until the
# slice's own views exist after its clock tree.
import json
import os
import sys
import pathlib
import re
import subprocess

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(sys.argv[1]).resolve()
out.mkdir(parents=True, exist_ok=True)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

config = (root / "flow/bpu_slice/config.mk").read_text()
die = [float(v) for v in re.search(r"^export DIE_AREA\s*=\s*(.*)$", config, re.M).group(1).split()]
core = [float(v) for v in re.search(r"^export CORE_AREA\s*=\s*(.*)$", config, re.M).group(1).split()]
width, height = die[2] - die[0], die[3] - die[1]
pin_south = float(re.search(r"^export SLICE_PIN_SOUTH\s*=\s*(\S+)", config, re.M).group(1))
pin_step = int(re.search(r"^export SLICE_PIN_STEP\s*=\s*(\S+)", config, re.M).group(1))

sources = ["rtl/bpu_pkg.sv", "rtl/bpu_sync.sv", "rtl/bpu_clock_gate.sv", "rtl/bpu_ram_128x64.sv",
           "rtl/bpu_ram_64x64.sv", "rtl/bpu_slice_position.sv", "rtl/bpu_slice.sv",
           "macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv"]
seq_lib = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {seq_lib}; read_slang --top bpu_slice {' '.join(sources)}; "
                f"write_json {out}/ports.json"], cwd=root, check=True,
               env={**os.environ, "TMPDIR": "/tmp"})
rtl_ports = json.loads((out / "ports.json").read_text())["modules"]["bpu_slice"]["ports"]

# Groups of pins.tcl from the south end, each in dictionary order of bit names
groups = ["psum_value*", "scan_out*", "clk", "rst", "init_*", "test_mode", "scan_en", "scan_in*",
          "blk_*", "trn_*", "stk_entry*"]
kind_of = {"clk": "clock", "psum_value": "psum", "scan_out": "scan_q", "test_mode": "test",
           "scan_en": "test", "scan_in": "scan_d"}


def bits(name, count):
    return [name] if count == 1 else [f"{name}[{i}]" for i in range(count)]


def dictionary_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


all_bits = {bit: name for name, port in rtl_ports.items() for bit in bits(name, len(port["bits"]))}
order = []
for pattern in groups:
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    order += sorted((b for b in all_bits if regex.match(b) and b not in order), key=dictionary_key)
assert sorted(order) == sorted(all_bits), set(all_bits) - set(order)

# Timing in ps at each corner: setup, hold, clock to output, output slew
corners = {
    "slow":    {"data": (760, 20), "test": (300, 20), "scan_d": (100, 20),
                "psum": 400, "scan_q": 350, "slew": 25, "voltage": 0.63, "temp": 100},
    "typical": {"data": (600, 18), "test": (240, 18), "scan_d": (80, 18),
                "psum": 310, "scan_q": 280, "slew": 20, "voltage": 0.70, "temp": 25},
    "fast":    {"data": (500, 15), "test": (200, 15), "scan_d": (60, 15),
                "psum": 250, "scan_q": 220, "slew": 15, "voltage": 0.77, "temp": 25},
}

# LEF: M4 pins on the east edge, pin_step tracks apart from the first track
# at or above SLICE_PIN_SOUTH
track_offset, track_pitch = 0.012, 0.048
track = -(-round((pin_south - track_offset) * 1000) // round(track_pitch * 1000))
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
       "MACRO bpu_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN bpu_slice 0 0 ;",
       f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
for bit in order:
    y = track_offset + track * track_pitch
    direction = rtl_ports[all_bits[bit]]["direction"].upper()
    use = "CLOCK" if bit == "clk" else "SIGNAL"
    lef += [f"  PIN {bit}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;",
            f"        RECT {width - 0.240:.3f} {y - 0.012:.3f} {width:.3f} {y + 0.012:.3f} ;",
            "    END", f"  END {bit}"]
    track += pin_step
pin_top = track_offset + (track - pin_step) * track_pitch

# Supply pins: the core grid's M6 straps, 0.288 wide at 5.4 um, VSS first at
# 0.513 um above the core and VDD 0.384 um above it
stripes = {"VSS": [], "VDD": []}
centre = core[1] + 0.513
while centre + 0.144 <= core[3]:
    stripes["VSS"].append(centre)
    if centre + 0.384 + 0.144 <= core[3]:
        stripes["VDD"].append(centre + 0.384)
    centre += 5.4
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    for centre in stripes[net]:
        lef.append(f"        RECT {core[0]:.3f} {centre - 0.144:.3f} {core[2]:.3f} {centre + 0.144:.3f} ;")
    lef += ["    END", f"  END {net}"]

# Obstructions: M1 to M5 everywhere but the M4 pin column, M6 between straps
lef += ["  OBS"]
for layer in ("M1", "M2", "M3", "M5"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
lef += ["    LAYER M4 ;", f"      RECT 0.000 0.000 {width - 0.400:.3f} {height:.3f} ;",
        f"      RECT {width - 0.400:.3f} {pin_top + 0.5:.3f} {width:.3f} {height:.3f} ;"]
lef.append("    LAYER M6 ;")
bottom = 0.0
for centre in sorted(stripes["VDD"] + stripes["VSS"]):
    lef.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {centre - 0.144 - 0.064:.3f} ;")
    bottom = centre + 0.144 + 0.064
lef.append(f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;")
lef += ["  END", "END bpu_slice", "", "END LIBRARY", ""]
(out / "bpu_slice.lef").write_text("\n".join(lef))

# Liberty, one file per corner
for corner, values in corners.items():
    lib = [f"library (bpu_slice_{corner}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ps" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  leakage_power_unit : "1pW" ;',
           '  pulling_resistance_unit : "1kohm" ;', "  capacitive_load_unit (1, ff) ;", "  nom_process : 1 ;",
           f"  nom_voltage : {values['voltage']} ;", f"  nom_temperature : {values['temp']} ;"]
    for edge in ("lower", "upper"):
        for sense in ("rise", "fall"):
            lib.append(f"  slew_{edge}_threshold_pct_{sense} : {10 if edge == 'lower' else 90} ;")
    for kind in ("input", "output"):
        for sense in ("rise", "fall"):
            lib.append(f"  {kind}_threshold_pct_{sense} : 50 ;")
    for name, port in rtl_ports.items():
        count = len(port["bits"])
        if count > 1:
            lib += [f"  type (bus_{name}) {{", "    base_type : array ;", "    data_type : bit ;",
                    f"    bit_width : {count} ;", f"    bit_from : {count - 1} ;", "    bit_to : 0 ;",
                    "    downto : true ;", "  }"]
    lib += ["  cell (bpu_slice) {", f"    area : {width * height:.1f} ;", "    is_macro_cell : true ;",
            "    dont_use : true ;", "    dont_touch : true ;"]
    for name, port in rtl_ports.items():
        count = len(port["bits"])
        kind = kind_of.get(name, "data")
        body = [f"      direction : {port['direction']} ;"]
        if kind == "clock":
            body += ["      clock : true ;", "      capacitance : 2.0 ;"]
        elif port["direction"] == "input":
            setup, hold = values[kind]
            body += ["      capacitance : 0.6 ;", "      max_transition : 80 ;"]
            for timing_type, value in (("setup_rising", setup), ("hold_rising", hold)):
                body += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {timing_type} ;",
                         f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                         f'        fall_constraint (scalar) {{ values ("{value}") ; }}', "      }"]
        else:
            delay = values[kind]
            body += ["      max_capacitance : 60 ;", "      timing () {", '        related_pin : "clk" ;',
                     "        timing_type : rising_edge ;",
                     f'        cell_rise (scalar) {{ values ("{delay}") ; }}',
                     f'        cell_fall (scalar) {{ values ("{delay}") ; }}',
                     f'        rise_transition (scalar) {{ values ("{values["slew"]}") ; }}',
                     f'        fall_transition (scalar) {{ values ("{values["slew"]}") ; }}', "      }"]
        if count > 1:
            lib += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + body + ["    }"]
        else:
            lib += [f"    pin ({name}) {{"] + body + ["    }"]
    lib += ["  }", "}", ""]
    (out / f"bpu_slice_{corner}.lib").write_text("\n".join(lib))

print(f"{width:.3f} x {height:.3f} um, {len(order)} pins to y = {pin_top:.3f} um, "
      f"{len(stripes['VDD'])} VDD and {len(stripes['VSS'])} VSS straps")
