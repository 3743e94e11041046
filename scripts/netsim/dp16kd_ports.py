#!/usr/bin/env python3
"""Compares the DP16KD model of the netlist run with the DP16KD that Yosys installs.

The installed cell is a black box, ports and parameters without behaviour. Every
port must have the same name and direction in both, and every parameter of the
model must be an installed parameter with the same default. The run fails if the
installed file or either cell cannot be read.

Usage: dp16kd_ports.py INSTALLED_CELLS_SIM MODEL
"""
import re
import sys


def cell(path):
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"(\(\*[^*]*\*\)\s*)?module\s+DP16KD\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not found:
        sys.exit(f"FAIL: no DP16KD module in {path}")
    attributes, header, body = found.groups()
    ports = {}
    for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|$)", header, re.S):
        for name in re.findall(r"\b([A-Z][A-Z0-9_]*)\b", names):
            ports[name] = direction
    parameters = {}
    for declaration in re.findall(r"\bparameter\b([^;]*);", body):
        declaration = re.sub(r"^\s*\[[^\]]*\]", "", declaration)
        for name, value in re.findall(r"([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([^,]+)", declaration):
            parameters[name] = value.strip()
    behaviour = re.search(r"\balways\b|\bassign\b|\binitial\b", body) is not None
    return ports, parameters, behaviour, "blackbox" in (attributes or "")


def value(text):
    text = text.strip().strip('"')
    number = re.fullmatch(r"(\d+)?'[hH]([0-9a-fA-F_]+)", text)
    if number:
        return int(number.group(2).replace("_", ""), 16)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return text


installed_path, model_path = sys.argv[1:3]
installed_ports, installed_parameters, installed_behaviour, blackbox = cell(installed_path)
model_ports, model_parameters, _, _ = cell(model_path)

errors = []
for name in sorted(set(installed_ports) | set(model_ports)):
    if installed_ports.get(name) != model_ports.get(name):
        errors.append(f"port {name} is {installed_ports.get(name, 'absent')} installed and "
                      f"{model_ports.get(name, 'absent')} in the model")
for name in sorted(model_parameters):
    if name not in installed_parameters:
        errors.append(f"parameter {name} of the model is not installed")
    elif value(model_parameters[name]) != value(installed_parameters[name]):
        errors.append(f"parameter {name} defaults to {model_parameters[name]} in the model and "
                      f"{installed_parameters[name]} installed")
if len(installed_ports) != 116:
    errors.append(f"{len(installed_ports)} installed ports, expected 116")

shown = "/".join(installed_path.split("/")[-2:])
print(f"dp16kd_ports: installed DP16KD of {shown} has {len(installed_ports)} ports and "
      f"{len(installed_parameters)} parameters, "
      f"{'a black box without behaviour' if blackbox and not installed_behaviour else 'with behaviour'}")
print(f"dp16kd_ports: the model has {len(model_ports)} ports and {len(model_parameters)} parameters")
for line in errors:
    print("FAIL", line)
if not blackbox or installed_behaviour:
    print("FAIL the installed DP16KD now has a body, so the netlist run can take it instead of the model")
    sys.exit(1)
if errors:
    sys.exit(1)
print("PASS dp16kd_ports")
