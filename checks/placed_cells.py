"""Placed instances of a DEF, sorted by the LEF class of their masters."""

import os
import re

LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEF_FILES = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
LEF_FILES += [os.path.join(LEF_DIR, "fakeram_256x128.lef"), "build/sdm_tile/sdm_tile.lef"]

# Taps, fill, decap and antenna diodes carry no logic and are not counted as cells.
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def master_classes(paths=LEF_FILES):
    classes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["CLASS"] and name:
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                    name = None
    return classes


def components(def_path):
    """Master of every component, in file order."""
    with open(def_path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{def_path}: unreadable component '{statement.strip()[:60]}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{def_path}: {len(masters)} components, header says {section.group(1)}")
    return masters


def sorted_cells(def_path):
    """Standard cells, physical cells and macros of a DEF, as lists of masters."""
    classes = master_classes()
    groups = {"cells": [], "physical": [], "macros": []}
    for master in components(def_path):
        if master not in classes:
            raise ValueError(f"{def_path}: master {master} is in no LEF read")
        kind = classes[master]
        if kind.startswith("BLOCK"):
            groups["macros"].append(master)
        elif kind.startswith(PHYSICAL):
            groups["physical"].append(master)
        else:
            groups["cells"].append(master)
    return groups


def result(passed, name, figure, target):
    report("PASS" if passed else "FAIL", name, figure, target)
    return passed


def report(status, name, figure, note=""):
    print(f"{status} {name:<22} {figure:<40} {note}".rstrip())
