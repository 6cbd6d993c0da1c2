# Detector model command

import argparse
import pathlib
import sys
import time

from . import detector, records


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run",
                                     description="Run the bit-exact detector model on one frame.")
    parser.add_argument("frame", type=pathlib.Path, help="raw little-endian RGB565 frame (.rgb565)")
    parser.add_argument("model", type=pathlib.Path, help="tree descriptors, 26 bytes each (.trees)")
    parser.add_argument("config", type=pathlib.Path, help="configuration set (.json)")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=480)
    parser.add_argument("--frame-number", type=int, default=0)
    parser.add_argument("--records", type=pathlib.Path, help="write the 1,040-byte record memory image here")
    parser.add_argument("--listing", type=pathlib.Path, help="write the readable record listing here")
    parser.add_argument("--dump", type=pathlib.Path, help="write every stage into this directory")
    parser.add_argument("--pixels", action="store_true", help="also dump the pixel channels of levels 0, 4 and 8")
    arguments = parser.parse_args(argv)

    try:
        img = detector.read_frame(arguments.frame, arguments.width, arguments.height)
        descriptors = detector.read_model(arguments.model)
        config = detector.read_config(arguments.config)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # run the frame
    print(f"frame {arguments.frame} {arguments.width}x{arguments.height}, "
          f"{len(descriptors)} trees loaded, tree count {config['tree_count']}", flush=True)
    start = time.monotonic()
    try:
        result = detector.run_frame(img, descriptors, config, frame_number=arguments.frame_number)
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"evaluated in {time.monotonic() - start:.1f} s, {len(result['hits'])} hits, "
          f"average {result['average_trees']:.3f} trees per window", flush=True)

    # write the outputs
    text = records.listing(result["header"], result["records"])
    print(text, end="")
    if arguments.records:
        arguments.records.write_bytes(result["memory"])
    if arguments.listing:
        arguments.listing.write_text(text)
    if arguments.dump:
        detector.dump(result, img, arguments.dump, pixels=arguments.pixels)
        print(f"stages written to {arguments.dump}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
