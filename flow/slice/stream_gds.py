"""Stream the final cpd_slice DEF to GDS with the platform's layer map, the cells kept as instances.

Usage: python3 flow/slice/stream_gds.py DEF GDS
"""
import importlib.util
import os
import sys

import klayout.db as pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    in_def, out_gds = sys.argv[1], sys.argv[2]
    def_dir = os.path.dirname(os.path.abspath(in_def))

    # The technology's LEF paths count from the DEF's folder, or the vias are lost with only a warning
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in ("fakeram7_64x256", "fakeram_256x64"):
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
    tech_file = os.path.join(def_dir, "6_final.lyt")
    tech = load("generate_klayout_tech", os.path.join(flow_home, "util", "generate_klayout_tech.py"))
    tech.generate_klayout_tech(
        template_lyt=os.path.join(platform, "KLayout", "asap7.lyt"),
        output_lyt=tech_file,
        lef_files=lefs,
        reference_dir=def_dir,
        map_files=[],
        use_relative_paths=True,
    )

    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    stream = load("def2stream", os.path.join(flow_home, "util", "def2stream.py"))
    # The SRAMs have no layout in the kit and stay empty cells, as black boxes
    errors = stream.merge_gds(
        pya_mod=pya,
        tech_file=tech_file,
        layer_map="",
        in_def=in_def,
        design_name="cpd_slice",
        in_files=" ".join(gds_files),
        seal_file="",
        out_file=out_gds,
        allow_empty="fakeram.*",
    )
    if errors:
        sys.exit(f"stream_gds: {errors} errors")


if __name__ == "__main__":
    main()
