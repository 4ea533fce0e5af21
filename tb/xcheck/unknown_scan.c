/* ============================================================================
 * unknown_scan.c  VPI scan of the listed registers for unknown bits
 * ============================================================================ */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include <vpi_user.h>

#define DOMAINS      4
#define NAME_LENGTH  256
#define SHOWN_LIMIT  200

static const char *domain_names[DOMAINS] = {"solve", "sample", "mem", "usb"};

/* ----------------------------------------------------------------------------
 * Register list
 * ---------------------------------------------------------------------------- */
typedef struct {
    char   label[64];
    int    domain;
    int    bits;
    int    failing_checks;
    double first_time;
    double last_time;
} group_t;

typedef struct {
    vpiHandle handle;
    char      name[NAME_LENGTH];
    int       group;
    int       width;
    int       lsb;
    int       words;
    int       reported;
    PLI_UINT32 *mask;
} entry_t;

static group_t *groups;
static int      group_count;
static entry_t *entries;
static int      entry_count;
static int      missing;
static int      loaded;
static int      shown;
static double   time_unit_us = 1.0e-6;

typedef struct {
    char      name[NAME_LENGTH];
    vpiHandle handle;
} net_t;

static net_t *nets;
static int    net_count;
static int    net_room;

static void collect(vpiHandle scope, int type)
{
    vpiHandle iterator = vpi_iterate(type, scope);
    vpiHandle object;
    if (!iterator) return;
    while ((object = vpi_scan(iterator))) {
        if (net_count == net_room) {
            net_room = net_room ? 2 * net_room : 65536;
            nets = realloc(nets, net_room * sizeof *nets);
        }
        snprintf(nets[net_count].name, NAME_LENGTH, "%s", vpi_get_str(vpiName, object));
        nets[net_count].handle = object;
        net_count++;
    }
}

static int by_name(const void *a, const void *b)
{
    return strcmp(((const net_t *)a)->name, ((const net_t *)b)->name);
}

static vpiHandle find_net(const char *name)
{
    net_t key;
    net_t *hit;
    snprintf(key.name, NAME_LENGTH, "%s", name);
    hit = bsearch(&key, nets, net_count, sizeof *nets, by_name);
    return hit ? hit->handle : NULL;
}

static int find_group(const char *label, int domain)
{
    for (int i = 0; i < group_count; i++)
        if (!strcmp(groups[i].label, label)) return i;
    groups = realloc(groups, (group_count + 1) * sizeof *groups);
    memset(&groups[group_count], 0, sizeof *groups);
    snprintf(groups[group_count].label, sizeof groups[group_count].label, "%s", label);
    groups[group_count].domain = domain;
    return group_count++;
}

static int find_entry(vpiHandle handle, const char *name, int group)
{
    for (int i = entry_count - 1; i >= 0 && i >= entry_count - 64; i--)
        if (entries[i].handle == handle && entries[i].group == group) return i;
    entries = realloc(entries, (entry_count + 1) * sizeof *entries);
    entry_t *entry = &entries[entry_count];
    memset(entry, 0, sizeof *entry);
    entry->handle = handle;
    entry->group = group;
    snprintf(entry->name, NAME_LENGTH, "%s", name);
    entry->width = vpi_get(vpiSize, handle);
    entry->words = (entry->width + 31) / 32;
    entry->mask = calloc(entry->words, sizeof *entry->mask);
    if (entry->width > 1) {
        s_vpi_value range = {vpiIntVal, {0}};
        vpiHandle right = vpi_handle(vpiRightRange, handle);
        vpiHandle left = vpi_handle(vpiLeftRange, handle);
        int low = 0;
        if (right && left) {
            vpi_get_value(right, &range);
            low = range.value.integer;
            vpi_get_value(left, &range);
            if (range.value.integer < low) low = range.value.integer;
        }
        entry->lsb = low;
    }
    return entry_count++;
}

/* $unknown_load("list", scope): one line per bit, "domain kind unit name index" */
static PLI_INT32 load_calltf(PLI_BYTE8 *data)
{
    (void)data;
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle path_argument = vpi_scan(arguments);
    vpiHandle scope = vpi_scan(arguments);
    vpi_free_object(arguments);
    s_vpi_value value = {vpiStringVal, {0}};
    vpi_get_value(path_argument, &value);

    FILE *list = fopen(value.value.str, "r");
    if (!list) {
        vpi_printf("FAIL register list %s not readable\n", value.value.str);
        missing++;
        return 0;
    }
    int precision = vpi_get(vpiTimePrecision, NULL);
    time_unit_us = 1.0;
    for (int i = precision; i < -6; i++) time_unit_us /= 10.0;
    collect(scope, vpiNet);
    collect(scope, vpiReg);
    qsort(nets, net_count, sizeof *nets, by_name);

    char line[1024];
    char domain[32], kind[32], unit[64], name[NAME_LENGTH], index[32];
    while (fgets(line, sizeof line, list)) {
        if (line[0] == '#' || line[0] == '\n') continue;
        if (sscanf(line, "%31s %31s %63s %255s %31s", domain, kind, unit, name, index) != 5) {
            vpi_printf("FAIL unparsed register list line: %s", line);
            missing++;
            continue;
        }
        int domain_index = -1;
        for (int i = 0; i < DOMAINS; i++)
            if (!strcmp(domain, domain_names[i])) domain_index = i;
        vpiHandle handle = find_net(name);
        if (domain_index < 0 || !handle) {
            if (missing < 10) vpi_printf("FAIL listed register %s %s not in the image\n", domain, name);
            missing++;
            continue;
        }
        char label[64];
        snprintf(label, sizeof label, "%s %s %s", domain, kind, unit);
        int group = find_group(label, domain_index);
        int position = find_entry(handle, name, group);
        entry_t *entry = &entries[position];
        int bit = strcmp(index, "-") ? atoi(index) - entry->lsb : 0;
        if (bit < 0 || bit >= entry->width) {
            vpi_printf("FAIL listed bit %s[%s] outside the net\n", name, index);
            missing++;
            continue;
        }
        entry->mask[bit / 32] |= 1u << (bit % 32);
        groups[group].bits++;
    }
    fclose(list);
    loaded = 1;
    return 0;
}

/* ----------------------------------------------------------------------------
 * Scan of one domain, returns the number of unknown bits
 * ---------------------------------------------------------------------------- */
static PLI_INT32 scan_calltf(PLI_BYTE8 *data)
{
    (void)data;
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle domain_argument = vpi_scan(arguments);
    vpi_free_object(arguments);
    s_vpi_value value = {vpiIntVal, {0}};
    vpi_get_value(domain_argument, &value);
    int domain = value.value.integer;

    s_vpi_time now = {vpiSimTime, 0, 0, 0};
    vpi_get_time(NULL, &now);
    double time = ((double)now.high * 4294967296.0 + now.low) * time_unit_us;

    int unknown = 0;
    int previous_group = -1;
    int group_unknown = 0;
    for (int i = 0; i <= entry_count; i++) {
        int group = i < entry_count ? entries[i].group : -1;
        if (group != previous_group && previous_group >= 0 && group_unknown) {
            group_t *hit = &groups[previous_group];
            if (!hit->failing_checks) hit->first_time = time;
            hit->last_time = time;
            hit->failing_checks++;
        }
        if (group != previous_group) group_unknown = 0;
        previous_group = group;
        if (i == entry_count || groups[group].domain != domain) continue;

        entry_t *entry = &entries[i];
        s_vpi_value bits = {vpiVectorVal, {0}};
        vpi_get_value(entry->handle, &bits);
        for (int word = 0; word < entry->words; word++) {
            PLI_UINT32 unknown_bits = bits.value.vector[word].bval & entry->mask[word];
            if (!unknown_bits) continue;
            unknown += __builtin_popcount(unknown_bits);
            group_unknown = 1;
            if (!entry->reported && shown < SHOWN_LIMIT) {
                vpi_printf("FAIL unknown %s: %s from %.3f us\n", groups[group].label, entry->name, time);
                shown++;
            }
            entry->reported = 1;
        }
    }

    s_vpi_value result = {vpiIntVal, {0}};
    result.value.integer = unknown;
    vpi_put_value(call, &result, NULL, vpiNoDelay);
    return 0;
}

/* $unknown_summary: prints each group and returns the number of failing groups plus load errors */
static PLI_INT32 summary_calltf(PLI_BYTE8 *data)
{
    (void)data;
    int failing = missing + !loaded;
    vpi_printf("%-28s %7s %8s %10s %10s\n", "group", "bits", "failing", "first us", "last us");
    for (int i = 0; i < group_count; i++) {
        group_t *group = &groups[i];
        vpi_printf("%-28s %7d %8d %10.3f %10.3f\n", group->label, group->bits, group->failing_checks,
                   group->first_time, group->last_time);
        if (group->failing_checks) failing++;
    }
    if (missing) vpi_printf("%d listed registers could not be found\n", missing);
    s_vpi_value result = {vpiIntVal, {0}};
    result.value.integer = failing;
    vpi_put_value(vpi_handle(vpiSysTfCall, NULL), &result, NULL, vpiNoDelay);
    return 0;
}

static PLI_INT32 integer_size(PLI_BYTE8 *data)
{
    (void)data;
    return 32;
}

static void register_tasks(void)
{
    s_vpi_systf_data load = {vpiSysTask, 0, "$unknown_load", load_calltf, NULL, NULL, NULL};
    s_vpi_systf_data scan = {vpiSysFunc, vpiIntFunc, "$unknown_scan", scan_calltf, NULL, integer_size, NULL};
    s_vpi_systf_data summary = {vpiSysFunc, vpiIntFunc, "$unknown_summary", summary_calltf, NULL, integer_size,
                                NULL};
    vpi_register_systf(&load);
    vpi_register_systf(&scan);
    vpi_register_systf(&summary);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};
